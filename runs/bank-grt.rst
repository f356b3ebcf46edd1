Bank global route: channel trunks, band buffers and a lower adjustment
======================================================================

The bank's global route (``make bank-grt``, ``flow/bank/grt.tcl``) starts
from the clock-tree database. At placement the router had converged at the
kit's adjustment of 0.25 (run ``bank-band-pins``). After the tree and hold
repair it no longer did. Each attempt below was diagnosed from the
router's congestion report, reduced by net and by 10 um cell.

First attempt
-------------

The stage ran 150 rounds at 0.25 and stopped:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0__09012_
   [ERROR GRT-0116] Global routing finished with congestion.

Three causes showed in the report.

- Hold repair had put 1,134 plain buffers on the scan shift paths, 700 of
  them in the band, where the port registers stand close together.
- Two placement buffers' nets (``net1404``, ``net1439``) ran from the east
  channel to loads in the west channel, and the router took them straight
  over the middle SRAM columns, where no track is free below M5 (capacity
  0, 59 cells each).
- The SRAM clock of ``u_up.g_sram[2]`` hung on a tree net whose buffer
  stood in the other channel. At global route its clock came at 422 ps at
  FF against 157 ps at placement, and hold read -206 ps.

Fixes
-----

The kit's hold buffers (``HB*xp67``) are freed for hold repair alone. They
have two pins, and each gives the delay of two or three plain buffers, so
the count fell from 1,134 to 553 for the same 558 endpoints. Each SRAM
clock now hangs on the ungated tree net whose driver, not whose nearest
sink, lies closest to its pin.

At 0.15 the band had room, but one clock net (``clknet_2_3_0_clk``) still
crossed the middle columns, first on M4 and, with the clock allowed on M2
and M3, on M2. The tree builder had joined sinks of both channels under
one branch. The clock now enters two trunk buffers in the band, one below
each channel, and every sink goes to the trunk on its side of the centre
line, so no net below the root crosses the columns.

Twenty signal nets still had pins in both channels and none in the band,
so the band lay outside their bounding box, which the router keeps to.
Each of them now gets a buffer in the band below its far channel, which
drives the far loads.

After these changes the router was left one track short at the west
channel's mouth, where the write bus turns into the band, through 100
rounds at 0.15. At 0.10 it converged in about 30 rounds. A region
adjustment of 0 at the mouths was tried and read back a grid four times
larger than the die's, so it was dropped.

.. list-table::
   :header-rows: 1

   * - attempt
     - adjustment
     - overflow after 5 rounds
     - result
   * - hold with plain buffers
     - 0.25
     - 387 (2 nets over the columns, band)
     - no convergence in 150 rounds
   * - hold buffers, SRAM clock by driver
     - 0.15
     - 59 (one clock net over the columns)
     - no convergence
   * - channel trunks
     - 0.15
     - 193 (3 placement buffer nets over the columns)
     - no convergence
   * - band buffers for 20 nets
     - 0.15
     - 19 (west mouth)
     - no convergence in 100 rounds
   * - band buffers for 20 nets
     - 0.10
     - 0 after about 30 rounds
     - converged

The trunks cost latency. The flops' clock came at 377 to 453 ps at SS
(mean 419), against 276 to 346 ps before, and setup after the tree fell
from +20.8 to +3.4 ps. Global route with repair gives:

.. code-block:: text

   [INFO FLW-0141] global route: worst max slack at SS -50.2 ps.
   [INFO FLW-0141] global route: worst min slack at FF -21.2 ps.
   [INFO FLW-0141] global route after repair: worst max slack at SS -20.6 ps.
   [INFO FLW-0141] global route after repair: worst min slack at FF 6.8 ps.

The one failing endpoint is the clock gate of the write-port registers,
whose enable is the input ``wr_valid``. The gate sits near the root of
the tree (169 ps) while the port budget counts from the flops' mean
arrival (460 ps), so the enable has about 20 ps inside the bank. Every
other endpoint has at least +9.3 ps. The gate is left to the ECO stage,
where an SLVT gate has 21 ps less setup time than the RVT one.
