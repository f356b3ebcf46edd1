Top: the lane's supply straps thinned
=====================================

Run ``top-route-spread`` left the top's detailed route with 68 violations
after five iterations, 65 of them in the spine's lane, the 16 rows of
repeaters at y 179.8 to 184.1 um, and traced 33 of those 65 to the lane's
supply. This run finds where the rest stand, thins the lane's M5 straps,
and rebuilds the top with ``make top-gds`` on that grid.

Every slack here before the detailed route is an estimate on estimated
parasitics and the SRAMs' typical-only views.

Where the lane's markers stand
------------------------------

The core grid puts an M5 strap of each supply every 4.32 um (0.216 um wide,
0.216 um apart), and in the lane each strap carries a via stack from every
rail it crosses up to M5 (``VIA23``, ``VIA34``, ``via4_5``) with an M3
landing pad: 567 stacks on ``VDD`` and 512 on ``VSS``. A short Python
script (scratch, not in the repository) took the lane's M5 straps from the
floorplan database of the 25f7d1c build below (whose M5 straps are those of
the 643b965 build) and measured, for each router marker whose centre lies
in the lane (y 179.8 to 184.2 um, x 39 to 312.7 um), the distance along x
from the marker's centre to the nearest strap.

.. list-table::
   :header-rows: 1

   * - marker report (``make`` build of 643b965)
     - markers in the lane
     - within 0.15 um of a strap
   * - after iteration 2 (``spread_route_drc2.rpt``)
     - 1,651
     - 1,072 (65%)
   * - after iteration 3 (``route_drc.rpt-3.rpt``)
     - 270
     - 230 (85%)
   * - after iteration 4 (``route_drc.rpt-4.rpt``)
     - 61
     - 57 (93%)
   * - after iteration 5, one thread (``route_drc.rpt-5.rpt``)
     - 54
     - 51 (94%)

Only 21.9% of the lane's length lies within 0.15 um of a strap, so the
router's last violations gather at the straps, and more so the longer it
works. They are not only the supply's own spacings: 18 of the 20 M2 shorts
between two repeater nets after iteration 4 lie within 0.15 um of a strap
too, which suggests that the rail stacks' cuts and pads leave the pins of
the cells beside them few ways out (not checked wire by wire). The 4 of the 61 that are farther are two of
those M2 shorts (0.24 and 0.59 um away), an M4 short (1.62 um) and a cut
spacing on V5 (1.19 um).

The change (commit 60b1482)
---------------------------

``pdn.tcl`` now keeps, inside the lane's island, one M5 strap of each net in
every four (``lane_strap_step``), 17.28 um apart, and removes the others
with their vias from M2 to M8 and their pads on M3 to M7. The cells of the
lane are repeaters; between two kept straps a rail carries a few of them
over 8.64 um of M1 and M2. The M8 and M9 grid, the rails and the straps
outside the lane are unchanged.

Floorplan of the flow of 60b1482 (scratch ``probe-strap``, one thread, from
the same synthesis), read with a short OpenROAD script (scratch) over the
lane's box:

.. list-table::
   :header-rows: 1

   * - figure
     - flow of 25f7d1c
     - flow of 60b1482
   * - lane M5 straps, ``VDD`` / ``VSS``
     - 62 / 63
     - 16 / 16
   * - rail stacks to M5, ``VDD`` / ``VSS``
     - 567 / 512
     - 153 / 136
   * - ``VSS`` stacks from M5 to the M8 strap along the lane
     - 64
     - 17
   * - supply shapes removed by the lane step
     - –
     - 3,625
   * - grid checker (``check_power_grid``)
     - both nets connected
     - both nets connected

The grid's drop is not measured here; sign-off's IR check measures it on
the routed top.

The build of 25f7d1c
--------------------

``make top-gds`` of 25f7d1c (the M5 to M8 stacks held to three rows, run
``top-route-spread``) was started at 09:20 on 25 December from its new
floorplan. Its placement is the same as the 643b965 and 4ce29a6 builds'
(the ``COMPONENTS`` section of ``placed.def`` has the same md5,
8589200…), so the grid does not move a cell. It was stopped in its global
route at 10:14, when the strap change was ready, since only one detailed
route fits the machine at a time.

The build of 13b5d3b, started in the session before, was ended by that
session's end in its second detailed-route iteration (25,426 violations
after the first, against 24,557 in the 643b965 build); it wrote no routed
database.

No repair by routing the routed database again
----------------------------------------------

A scripted repair stage that rips up the nets at the router's markers on
the routed database and routes them again was tried on the bank (scratch,
4 threads): the routed bank's ``routed.odb`` with the wires of 60 signal
nets in a 12 um square of the densest cell area removed, then
``detailed_route -droute_end_iter 4``. The router takes a database with
wires as an incremental route: its first three iterations ran over the
whole die as in a full route (14 min 56 s and 14 min 27 s for the first
two, 291 and 158 violations), and the third stopped with ``DRT-1231``
(a flop's D pin without an access point). So a repair by routing the
routed database again costs as much as the iterations it would replace
and does not finish in this OpenROAD; the flow has no such stage, and the
route's leftovers are left to the floorplan's causes and to the router's
own iterations.

The build of 3af1f0a
--------------------

``make top-gds`` of 60b1482 was started at 10:15 from the new floorplan.
Its placement is again the same as the earlier builds' (``COMPONENTS``
md5 8589200…), and its tree stage gives the same log figures as the 25f7d1c
build's. Its global route stopped at 12:02 with ``EST-0104`` (inconsistent
parasitics state) at the second hold repair, after the first had sized four
hold cells down (the 4ce29a6 build sized one and went on). The estimator
keeps a list of the nets changed since its last estimate and the resizer
stops on a list that is not empty; an estimate on the global route does
not empty it, one from placement does. ``route_repaired`` in ``grt.tcl``
now estimates from placement and then on the global route, whose estimate
replaces every net's parasitics, so the figures are those the flow gave
before wherever it did not stop (commit 3af1f0a). The global route was run
again from the same tree (``make top-gds`` at 12:20; the stamps kept the
floorplan, placement and tree) and ended at 13:20.

.. list-table::
   :header-rows: 1

   * - figure
     - ``make`` of 4ce29a6 (run ``top-route-spread``)
     - ``make`` of 3af1f0a
   * - overflow of the first global route (M6 of it)
     - 1,844 (1,688)
     - 838 (770)
   * - setup at SS on the first global route
     - -122.5 ps
     - -74.1 ps
   * - flops' clock at SS after the first route: west strip, east strip,
       west banks, east banks
     - 511.7, 526.9, 513.3, 519.3 ps
     - 535.3, 536.2, 521.0, 522.2 ps
   * - cells to the lane / to the strips, first and second electrical repair
     - 208 / 12, 19 / 1
     - 231 / 6, 26 / 3
   * - pins over the slew limit after the first and second electrical repair
     - 6, 1
     - 5, 1
   * - setup at SS after the electrical repairs
     - -59.2 ps
     - -74.3 ps
   * - hold cells sized down by the trim (first, second hold repair)
     - 1, 0
     - 4, 0
   * - setup at SS after repair
     - +2.9 ps
     - **+0.1 ps**
   * - hold at FF / SS after repair
     - +10.0 / +21.1 ps
     - +10.0 / +16.1 ps
   * - slew lines in ``grt_drv.rpt``
     - 1, 403.5 ps at ``wire14984/A``
     - 1, 330.6 ps at ``wire15012/A`` (limit 320 ps)
   * - entries of the last incremental route's congestion report (overflow
       summed): lane, rest of the spine, over the banks, strips
     - 419 (754), 430 (779), 1,773 (2,082), 16 (204)
     - 51 (52), 55 (55), 953 (1,052), 6 (6)

The lane and the spine around it lose nine tenths of their global-route
overflow; over the banks it halves. The congestion entries were counted by
region with a short scratch script (lane y 179.8 to 184.2 um, spine y 176
to 187.5 um, both x 39 to 312.7 um; banks the rest of that x range;
strips outside it).

.. image:: images/lwaftr_top_straps_congestion.png
   :alt: Global-route congestion of the 3af1f0a build over its placement

Global-route congestion of the ``make`` build of 3af1f0a
(``route_congestion.rpt`` as the last incremental route left it, 1,065
entries) in red over its placement, drawn by ``scripts/congestion_map.py``:
what is left lies over the banks along the crossbar's M6 trunks; the
spine and the east strip are nearly clear.

The strips' flops now see their clock about 14 ps later than the banks'
at SS after the first route (before, the west strip's came 1.6 ps earlier
than the west banks' and the east strip's 7.6 ps later than the east
banks'), so the global route's trunk
nets run differently with the freed lane; the repairs close setup and
hold all the same. Setup closes with 0.1 ps to spare, against the 10 ps
margin the repair aims at, so the detailed route's parasitics decide it.

Detailed route (``make`` of 3af1f0a)
------------------------------------

The detailed route (``flow/top/route.tcl``, 14 threads, stopping after
iteration 4) started at 13:20 from this global route, to be followed by
the ECO, the GDS and ``signoff run signoff/lwaftr_top.toml --record``.
Violations after each iteration (``DRT-0199``) and, from the router's
marker report ``route_drc.rpt-1.rpt``, where they stand, counted as in run
``top-route-spread`` (spine y 176 to 187.5 um between the strips, east
mouth x 314 to 336 um, y 157 to 207 um):

.. list-table::
   :header-rows: 1

   * - iteration
     - ``make`` of 643b965
     - ``make`` of 3af1f0a
     - spine
     - east mouth
     - rest of the strips
     - over the banks
     - ended at
   * - 0
     - 24,557
     - 15,534
     -
     -
     -
     -
     - 13:57 (37 min)
   * - 1
     - 4,327 (spine 2,779, mouth 377, strips 1,093, banks 78)
     - 2,117
     - 697
     - 363
     - 1,002 (west 441, east 561)
     - 55
     - 14:41 (44 min)
   * - 2
     - 2,703 (spine 1,830, mouth 292, strips 557, banks 24)
     - 1,319
     - 424
     - 371
     - 508 (west 233, east 275)
     - 16
     - 15:03 (22 min)
   * - 3
     - 308
     - 39
     -
     -
     -
     -
     - 15:14 (10 min)
   * - 4
     - 68 (65 in the lane)
     - **6**, none in the spine
     -
     -
     -
     -
     - 15:17 (4 min)

The thinned straps cut the first iteration's violations by 37% and the
second's by half; the spine's share after iteration 1 fell from 2,779 to
697, while the strips, the mouth and the banks stayed near their earlier
counts. Of the 602 markers in the lane after iteration 1, 168 (28%) lie
within 0.15 um of one of its 32 remaining straps, where 5.9% of the lane's
length is, so the straps that are left still gather markers (measured as
above, with the new floorplan's straps).

.. image:: images/lwaftr_top_straps_drc_iter1.png
   :alt: Router markers after the second iteration over the placement

Markers after iteration 1 (2,117, red) over the build's placement, drawn by
``scripts/congestion_map.py`` with ``DRC=1``: the lane is thinner than in
run ``top-route-spread`` (its picture after the same iteration), the strips
and the east mouth about as before.

After iteration 2 the densest 10 um squares are at the east mouth (x 320
to 340 um, y 170 to 190 um: 94, 88 and 80 markers), where the mouth now
holds more than before (371 against 292), and the spine holds 424 against
1,830.

The stage's five iterations took 1 h 57 min (2 h 22 min on the 643b965
build). The 6 violations left (``route_drc.rpt-4.rpt``) are single metal
spacings, none in the spine: two on M3 between a signal and ``VSS`` in the
east strip (x 334.0, y 245.4 um and x 329.9, y 211.4 um), one on M4 between
a shadow SRAM's read net and the other shadow SRAM's outline (x 343.4,
y 197.1 um), and three on M6 between a signal and a supply over the banks
(x 207.5, y 162.6 um; x 283.3, y 225.8 and 265.8 um).

ECO, GDS and sign-off
---------------------

After the fill and extraction the stage read -66.8 ps setup at SS and
-4.2 ps hold at FF; the top's Vt-swap ECO (75 setup and 13 hold swaps)
ended at -15.1 ps and +3.1 ps on the flow's own timing, and the GDS was
written at 15:22. ``signoff run signoff/lwaftr_top.toml --record -j 12``
then ran on it from 15:22 to 16:01 (figures in ``runs/signoff.csv``):

.. code-block:: text

   SIGNOFF FAIL lwaftr_top (not signed off): 18 passed; failed: gatesim,
   equiv, rtl, power, ir, drc, lvs, levels; open: routing, slack, clocks,
   electrical; not applicable: frozen, antenna, faults, record

Of the failed checks, gatesim, equiv, rtl, power, drc, lvs and levels fail
only because their pending rows from run ``top-signoff`` had nothing left
to cover: the final netlist's simulations run, the SRAM clocks and the
bank scan inputs prove, every register is proved equal to the RTL, the
deck finds no DRC marker and LVS no short, and the bank level passes.
Those rows are removed. What is left:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - ir
     - static drop 9.69% on ``VDD`` (67.8 mV at ``u_bank3``, x 245.5 um,
       y 95.5 um) and 9.47% on ``VSS`` (66.3 mV at ``u_bank0``), against
       2.0%, at 318.6 mW from the workload; the first measurement of the
       top's drop, its cause not looked into yet
   * - routing
     - the router's 6 metal spacings above
   * - slack
     - setup +5.6 ps; hold -12.2 ps at FF on 7 of 16,560 endpoints (worst
       ``cfg_in_last`` to ``u_engine.u_rx.cfg_in_ready``) and -9.4 ps at SS
       on 3 (``cfg_in_data[50]``)
   * - clocks
     - port skew 50.8 ps at SS against 50 (one register); clock slew
       156.9 ps at TT on 14 pins against 60, at ``u_engine.u_rx``
   * - electrical
     - 5 pins over the slew limit at SS, worst 352 ps against 320 at
       ``wire15266/A``

These are the pending rows now. The command was not run again with them,
so its verdict on them (OPEN or FAIL) is not recorded.
