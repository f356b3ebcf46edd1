Bank clock tree: SRAM clocks on the ungated tree
=================================================

The clock tree stage of the bank starts from the placed database of run
``bank-band-pins`` and is ``flow/bank/cts.tcl`` (``make bank-cts``). One
session reads the SS and FF views as two corners. The clock wires are
estimated as M5, the eight SRAM clock pins are taken off ``clk`` before the
tree is built, and the functional constraints are read again once it stands
(``::clock_tree_built`` set), so that the port delays count from the
registers' mean arrival. Setup is then repaired with a 20 ps margin and hold
with a 10 ps margin, and the result is legalized.

The tree builder sees only 68 sinks on ``clk``, because 2,236 of the 2,275
flops sit behind the 29 clock gates:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 29 sinks.
   [INFO CTS-0010]  Clock net "_09013_" has 142 sinks.

It treats the gates as macros, so the ungated tree is a short trunk to the
gates and to the 39 free flops, and every gated net gets a tree of its own.

First trials
------------

The first trial built the tree with sink clustering and level balancing,
and stopped at once:

.. code-block:: text

   [ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx2_ASAP7_75t_L.

The builder's dummy loads are left out (``-dont_use_dummy_load``) from then
on.

The second trial hung each SRAM clock pin on the ungated leaf net whose
buffer stood nearest. Only four such nets exist, driving the 39 free flops,
and their buffers stood 86 to 200 um from the SRAM pins, so the SRAMs were
clocked far behind their address and data flops. Hold repair gave up:

.. code-block:: text

   worst slack max -131.8
   worst slack min -351.7
   [INFO RSZ-0032] Inserted 3108 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Now each SRAM gets a buffer of its own (BUFx4) beside its clock pin, fed
from the ungated net whose nearest sink (a gate or a free flop) lies
closest to the pin. The buffer takes the place of the clock gate's delay,
so the SRAM is clocked close to its flops. The south SRAMs find a sink 9
to 11 um away, and the north ones about 90 um away, which puts them about
20 ps later than the south ones.

With sink clustering and level balancing, the third trial met both
corners with 1,318 hold buffers. The fourth kept the builder's own
clustering, which gave a shorter tree and fewer hold buffers for a wider
spread at FF, and is the one in the script.

Results
-------

Arrivals are at the flops' clock pins, late at SS and early at FF.

.. list-table::
   :header-rows: 1

   * - trial
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - hold buffers
     - flop arrival at SS, mean and spread (ps)
     - flop arrival at FF, mean and spread (ps)
     - SLVT
     - utilization
   * - placed, ideal clock
     - +54.9
     - +24.1 (SS)
     - –
     - –
     - –
     - 18.8%
     - 55.7%
   * - SRAMs on the nearest free leaf
     - -53.9 after repair (worst corner)
     - -302.8 after repair (worst corner)
     - 3,108, stopped (RSZ-0060)
     - –
     - –
     - –
     - –
   * - SRAM buffers, sink clustering, level balancing
     - +19.1
     - +9.5
     - 1,318
     - 335.0, 296.8 to 365.7
     - 165.5, 151.7 to 177.9
     - 16.5%
     - 56.4%
   * - SRAM buffers, stock clustering
     - +20.2
     - +9.1
     - 1,134
     - 313.6, 275.7 to 345.9
     - 157.9, 137.4 to 179.7
     - 16.7%
     - 56.4%

TNS at SS is 0, and hold at SS is +24.4 ps. The SRAM clock pins of the
last trial arrive as follows. At SS every SRAM lies inside the flops'
spread (20 ps before to 18 ps after their mean). At FF the north SRAMs of
``u_up`` arrive up to 5 ps after the latest flop, 27 ps after the mean.

.. list-table::
   :header-rows: 1

   * - SRAM
     - arrival at SS (ps)
     - arrival at FF (ps)
   * - ``u_up`` south (slots 0 and 2)
     - 309.2, 309.3
     - 167.7, 167.9
   * - ``u_up`` north (slots 1 and 3)
     - 331.7, 330.0
     - 184.9, 183.6
   * - ``u_dn`` south (slots 0 and 2)
     - 295.6, 293.8
     - 151.3, 149.6
   * - ``u_dn`` north (slots 1 and 3)
     - 319.5, 321.4
     - 169.8, 171.2

Note that ``report_clock_skew`` gives 208 ps for this tree. With two
corners loaded it sets the earliest FF arrival (137 ps) against the latest
SS one (346 ps), so its figure is no skew of either corner. The spreads in
the table above are the ones to compare.

The worst setup path runs from the clear flag through the write data
gating to an SRAM's write data (``wd_in[109]``). The hold repair releases
``scan_en``, so the shift paths from each QN to the next SI are repaired
in the same pass.
Before repair, 558 endpoints missed hold, the worst a scan input
(``u_up.g_slot[3].data_q[70]``, -39.2 ps), and setup had +1.5 ps. The
1,134 hold buffers form chains whose last buffers drive 287 SI pins, 234
flop D pins and 268 other buffers (11 SE pins and 4 gate inputs besides).
None drives an SRAM pin directly.

From the placed database, ``make bank-cts`` took 51 s on 6 threads and
gave the figures of the last row, and a second call rebuilt nothing.

Not checked
-----------

All figures use estimated parasitics and the SRAMs' typical-only views,
so they are estimates. The shift mode was not timed after the tree, the
floorplan check was not run on ``cts.odb``, and the timing views of the
bank are still written from the placed database. No global or detailed
route was run with the tree, and ``signoff`` was not run at this stage.
