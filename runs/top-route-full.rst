Top detailed route of the committed flow, and two repairs at the global route
=============================================================================

Run ``top-grt-clock`` left the top with a global route at -22.5 ps setup at
SS and +10.0 ps hold at FF (scratch ``probe-full``: the flow of commit
8d9cdd4 from placement, four threads) and no finished detailed route. This
run routes that global route with the flow's own route stage, finds what
sets its last setup miss and its slew misses, fixes both in the global
route stage, and judges a wider mouth between the prefix register files,
where the route's last violations lie.

Every slack here is an estimate on the global route's parasitics and the
SRAMs' typical-only views. All runs are scratch runs of the stage scripts
(``flow/top/*.tcl``), each from a copy of the scripts, not ``make`` stages.

Detailed route of ``probe-full``
--------------------------------

``flow/top/route.tcl`` of commit cfaf794 (identical to that of 8d9cdd4) on
the global route of ``probe-full``, ten router threads, started at
10:17. Violations and time after each iteration (``route.out``):

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - time
   * - 0
     - 24,609
     - 47 min 28 s
   * - 1
     - 5,361
     - 59 min 45 s
   * - 2
     - 3,290
     - 31 min 10 s
   * - 3
     - 526
     - 16 min 31 s
   * - 4
     - 247
     - 11 min 36 s
   * - 5
     - 154
     - 9 min 22 s
   * - 6
     - 104
     - 7 min 24 s
   * - 7
     - 95
     - 6 min 14 s
   * - 8
     - 86
     - 21 min 58 s
   * - 9
     - 77
     - 24 min 15 s
   * - 10
     - 73
     - 1 h 21 min 21 s

The first ten iterations took 3 h 56 min, the eleventh (iteration 10) 1 h
21 min for four violations. From iteration 8 on the router ran on one
thread for about 80 violations (load average 1.0), and it was in iteration
11 when this record was last updated. The route
has not finished, so there is no routed database, extraction, ECO or GDS
from it yet.

After iteration 9 (``route_drc.rpt-9.rpt``), 76 of the 77 markers lie in
one box, x 320 to 330 um and y 170 to 190 um: the east strip's mouth of the
spine, between the two prefix register files (8.36 x 28 um each, 6 um from
the spine's edges, so the mouth is 22 um high and 8.4 um long).

.. code-block:: text

   by type:  end-of-line keep-out 27, metal spacing 20, shorts 20,
             end-of-line spacing 5, cut spacing 4, cut short 1
   by layer: M2 37, M3 17, M4 10, M5 5, V3 2, M6 2, M7 1, V2 1, V4 1, V5 1
   nets:     net12395 (14 markers), net11286 (11), net11287 (10), net14352 (8),
             clknet_0__41376__split1_gclk (8), ...

.. image:: images/lwaftr_top_drc_iter9.png
   :width: 480

The picture (``DRC=1 scripts/congestion_map.py`` over the placement of
``probe-full``) draws each marker at least 1 um wide. The spine, the strips
and the banks have cleared; what is left is the mouth.

The last setup miss: hold cells on configuration inputs
-------------------------------------------------------

The 17 setup misses of ``probe-full`` (total -212.3 ps) all end on the
configuration receiver's registers in the east strip:

.. code-block:: text

   cfg_in_data[34] -> u_engine.u_rx.packet_beat1[34]/D, SS corner
   launch: mean flop clock + 550 ps budget                      1157.4 ps
   cfg_in_data[34] (in)                                  +21.5  1178.9
   hold20148 (HB4xp67_R), 10.5 fF, slew 249.0 ps        +196.6  1375.5
   wire871 (BUFx16f_R)                                   +86.8  1462.3
   capture clock 520.3 ps, setup 34.3 ps, uncertainty 30 ps      1456.0
   slack                                                          -22.5 ps

The same hold cell at FF gives 81.2 ps and leaves 83.1 ps of hold slack. The
setup repair had brought the worst setup slack to +1.3 ps; the hold repair
that followed put in 158 hold cells, six of them HB4 cells on these inputs,
and setup fell to -22.5 ps. The hold repair weighs a hold cell's setup cost
by its own estimate, which leaves out the slow edge that an HB4 gives a
long wire; the setup repair cannot size the cell down afterwards, since the
smaller hold cells are barred outside the hold repair.

Fix (``flow/top/grt.tcl``, ``trim_hold_cells``): after each hold repair,
every hold cell whose output misses the setup margin takes the first of a
BUFx2 and the smaller hold cells of its flavour that keeps its hold slack
at the margin (scan enable released) and gains setup. Applied to the global
route of ``probe-full`` alone (a scratch script on that database, outside the flow):
six cells went to HB1 or BUFx2, setup +1.3 ps, hold +10.0 ps at FF, TNS 0.

Slew on the repeaters moved off the banks
-----------------------------------------

The global route of ``probe-full`` left 48 pins over the 320 ps slew limit
(worst 459.4 ps). Most are repeater inputs: the electrical repair puts
repeaters along the wire, over the banks, and the legalization moves them
to the lane or the strips, which lengthens the wire into them. A second
electrical repair now runs on the legalized and routed nets.

Both fixes together (scratch ``probe-e2``: ``grt.tcl`` with both, on the
tree of ``probe-full``, four threads, 55 min):

.. list-table::
   :header-rows: 1

   * - step
     - ``probe-full`` (8d9cdd4)
     - ``probe-e2``
   * - pins over the slew limit after the first electrical repair
     - 48 at the end of the stage
     - 45
   * - after the second
     - –
     - 27
   * - hold cells sized down
     - –
     - 7 after the first hold repair, 0 after the second
   * - setup at SS after repair
     - -22.5 ps
     - +1.3 ps (``u_ingress.ds_req_ready``)
   * - hold at FF / SS
     - +10.0 / +22.8 ps
     - +10.0 / +22.8 ps
   * - pins over the slew limit at the end (``grt_drv.rpt``)
     - 48, worst 459.4 ps
     - 29, worst 444.0 ps
   * - overflow after the first route
     - 1,979
     - 1,979

The second pass halves the slew misses but does not clear them: its new
repeaters are again legalized off the banks. The branches' mean flop clocks
are unchanged (strips 599.3 / 587.6 ps, bank columns 545.3 / 551.6 ps at
SS, all within 5.3 ps of each other at FF), since the tree is held in place.

The strips' trunk
-----------------

Route guides of ``probe-full``'s global route: the two trunk nets from the
centre to the strips take 321.5 and 339.7 um of guides for 127.2 and 143.3 um
of half-perimeter. The west one leaves the spine at x 106 um and runs
north on M7 to y 272 um, west on M6 over ``u_bank0`` and back down to the
strip; the east one drops on M7 to y 80 um over ``u_bank3``. Their stage
takes 135 to 145 ps at SS, and the strips' flops come 50 ps after the
banks' at SS while all four branches agree within 5.3 ps at FF. The slack
above is met with this skew; the detour is left as it is and recorded here.

Wider mouth between the prefix register files
---------------------------------------------

Scratch ``probe-mouth``: the flow of 65f9879 with the prefix register files
20 um from the spine's edges instead of 6 um (mouth 50 um high), from the
floorplan, four threads. At the end of placement (``place_summary.rpt``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``probe-full`` (6 um)
     - ``probe-mouth`` (20 um)
   * - cells placed
     - 30,267
     - 30,490
   * - east strip utilization
     - 25.6%
     - 25.9%
   * - spine lane utilization
     - 32.4%
     - 34.0%
   * - setup at SS, placement estimate
     - +2.9 ps
     - +3.3 ps
   * - setup at SS on the stage's trial global route (ideal clocks)
     - -76.7 ps, TNS -210.9 ps
     - -125.2 ps, TNS -787.1 ps
   * - overflow in x 315 to 345 um, y 165 to 200 um, placement's route
     - 0
     - 0

The worst path on the trial route is ``rst_n`` to ``u_ingress.ds_req_ready``
in the west strip in both runs, not a path through the mouth. The placement's
route shows no overflow in the mouth either way, and the markers came only
in the detailed route, so the change can only be judged there: the run was
in its clock-tree stage when the session's records were written, and the
flow keeps 6 um until a detailed route on the wider mouth has fewer
violations there.
