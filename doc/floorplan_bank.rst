Bank partition floorplan
========================

The bank partition ``lwaftr_bank`` holds two replicas of a quarter of the
table, each in four 256x128 SRAMs. The replicas stand side by side, upstream
(``u_up``) in the west half and downstream (``u_dn``) in the east half. Each
replica is a vertical logic channel between two SRAM columns, two SRAMs high,
and every SRAM's pin edge faces its channel. A band along the south edge
holds the port registers and carries every net between the two replicas,
because no horizontal layer crosses an SRAM below M6. All signal pins are on
the south edge, on M5.

.. code-block:: text

      west                                                         east
   +--------+-----------+--------+--------+-----------+--------+
   | up[1]  |           | up[3]  | dn[1]  |           | dn[3]  |
   |  MY    |  upstream |  R0    |  MY    | downstream|  R0    |
   +--------+  channel  +--------+--------+  channel  +--------+
   | up[0]  |           | up[2]  | dn[0]  |           | dn[2]  |
   |  MY    |           |  R0    |  MY    |           |  R0    |
   +--------+-----------+--------+--------+-----------+--------+
   | band: registers |  crossing strip  | band: registers      |
   +------------------------------------------------------------+
     up_req/res | wr_*         clk           | dn_req/res

The scripts are ``flow/bank/floorplan.tcl`` (outline, SRAMs, taps, pins),
``flow/bank/pdn.tcl`` (power grid) and ``flow/bank/place.tcl``. They find
the SRAMs by master and replica name, so slot ``s`` of a replica goes to its
west column for ``s`` = 0 or 1 and to its east column otherwise, south row
for even ``s``. The sizes below are set in ``flow/bank/settings.tcl``.

Data flow
---------

A lookup enters on the south edge, is registered in the band (T1) and rises
up its replica's channel to the address pins of all four SRAMs. The read
words meet the syndrome logic and capture registers beside each SRAM (T3),
the corrected slots are compared (T4), and the slot select feeds the result
registers in the band (T5), near the result pins. The write bus enters
below the upstream channel and is registered there.

Two groups of nets cross between the replicas: the write data and its
controls (about 145 nets), and the halves of a table read, which each result
bus takes from the other replica when ``wr_swap`` asks for it (2 x 73 nets).
With the clear and scan nets, about 310 signals cross the middle SRAM
columns, and they can only do so in the band. Three rules keep them there:

* The band below the middle columns has no rows, so it carries no cells,
  rails or grid vias, and all of M2 to M4 is left to the crossings. Only
  the clock and the pins of scan chains 3 and 4 lie below it.
* The port registers, and the logic between them and the replicas' own
  registers, are held to the rest of the band during placement (about
  1,900 cells, 280 um2). This takes in the write data gating, the address
  select, the slot select and the swap of a table read.
* Each write data bit drives one buffer for each replica, placed at the
  foot of that replica's channel. A bit reaches the SRAMs of both replicas
  at the same height, so without these its tree would run straight across
  the middle columns.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - size
     - from
   * - SRAM
     - 16.72 x 84.0 um
     - ``fakeram_256x128`` LEF
   * - SRAM columns
     - 4 x 16.72 = 66.88 um
     - two per replica
   * - SRAM stack
     - 2 x 84.0 = 168.0 um
     - two SRAMs high
   * - south band
     - 11.0 um
     - crossing capacity, see below
   * - core height
     - 663 rows of 0.27 um = 179.01 um
     - stack and band, rounded up to rows
   * - die height
     - 179.01 + 2 x 0.27 = 179.55 um
     - one row of margin at the south and north edges
   * - channels
     - 2 x 35.65 um
     - aspect limit of 1.3
   * - die width
     - 138.186 um (2,559 sites)
     - columns and channels, rounded up to sites
   * - keep-out
     - 2 um
     - around each SRAM, rows cut back by the same width

The logic is smaller than first estimated. Synthesis gives 10,244 cells
(1,403 um2), scan adds 166 um2, and taps, port and write buffers and repair
bring the placed cells to about 2,070 um2. The eight SRAMs take 11,236 um2.
At 56% utilization that would make a core of about 23,800 um2. But the
height is fixed by the SRAM stack and the band, and the aspect limit then
sets the smallest width: 179.55 / 1.3 = 138.1 um, so 138.186 um (aspect
1.299). The bank is therefore as
narrow as the aspect allows, and the utilization follows from it, 53.8% at
placement. Clock tree and hold buffers will add about one point.

The band's height comes from the crossings. The first trial used the
planned 8 um band and overflowed in global routing (see the run records).
Each micron of band costs about 0.8 points of utilization, and 11 um is
the most that keeps it above the specification's 53%. At 11 um, global
routing after placement has no overflow, with M4 at 13% and M2 at 14% of
its capacity. A trial detailed route still leaves about 11,000 violations
where the crossings leave the strip next to the write and downstream pin
fields, so the band and the pin fields are not settled yet.

Note that the cross-replica swap of a table read accounts for nearly half
of the crossings. If that swap moved into the top's merge, each replica
would answer only on its own bus, the band could return to 8 um and the
bank would be about 135.9 x 176.6 um at 55.6% utilization. That needs a
placed trial of its own.

Pins
----

.. list-table::
   :header-rows: 1

   * - pins
     - south edge, from the west edge
   * - ``up_req_*``, ``up_res_*``
     - 0 to 16.7 um, below the west column
   * - ``wr_*``
     - 16.7 to 52.4 um, below the upstream channel
   * - ``clk``
     - the middle, within 1 um
   * - ``dn_req_*``, ``dn_res_*``
     - 85.8 um to the east edge
   * - ``scan_in[i]``, ``scan_out[i]``
     - the i-th eighth of the edge
   * - ``rst_n``
     - free

Every pin is on M5 and keeps 0.1 um clear of the supply straps. The clock
pin sits at the middle so that the two replicas' trees start at equal
distances. The top's spine runs along the whole south edge, so any position
suits it.

Power grid
----------

M1 and M2 carry the rails of every row. Vertical M5 straps (0.12 um wide,
a VDD and VSS pair every 5.4 um, 0.072 um apart) take vias from the M2
rails and run across the SRAMs, where they drop onto the SRAMs' M4 supply
pins. The straps are the bank's supply pins, so the top reaches them from
M6. Nothing of the grid lies above M5.

Scan
----

Every flop is replaced by the kit's scan flop (``SDFHx1`` to ``SDFHx3``,
same drive and Vt) after the floorplan, and the SE pins of the flops and of
the 29 clock gates go to ``scan_en``. Placement repairs ``scan_en`` for
slew, capacitance and fanout with the functional case analysis released,
because it is timed only in shift mode. After global placement the flops are
cut into eight vertical strips of equal count from west to east, and each
strip becomes one chain from ``scan_in[i]`` to ``scan_out[i]``. A chain
climbs the west half of its strip and comes back down the east half, so it
starts and ends near the south edge. The kit's scan flop has only QN, so
each chain inverts from flop to flop. The 2,277 flops give chains of 284
and 285 flops.

Checks
------

``scripts/check_floorplan.tcl`` holds the placed database to these rules:
utilization 56 +/- 3% (cells, taps and macros over the core), a keep-out
on every SRAM side that faces rows and no row inside it, every signal pin
on the south edge on M5, west columns MY and east columns R0 with every pin
edge facing a channel, eight balanced chains that hold every scan flop,
``scan_en`` on every SE pin, and M5 as the flow's top routing layer.
