Top on a wider east mouth: placement to detailed route by ``make``
==================================================================

Run ``top-route-full`` left 76 of its last 77 router violations in about
1 x 4 um of the east strip's mouth, just east of the prefix register files'
pin edge, where the crossbar's traffic leaves the spine and meets the
merge's result multiplexers (AO22 and AO21 cells of the merge, 190 cells
in 5.5 x 8 um of ``probe-full``'s placement). This run widens the mouth and
rebuilds the top with ``make top-gds`` from the floorplan, so that its
databases are the flow's own and not a scratch copy.

Flow: commit 9cd184e (prefix register files 20 um from the spine instead
of 6 um; the detailed route on 14 threads instead of 10), with the top ECO
of a6d9534 for the stage after the route. Started at 16:10 on the build
machine, four threads up to the global route. Build ``build/top``.

Every slack before the detailed route is an estimate on estimated
parasitics and the SRAMs' typical-only views.

Floorplan and placement
-----------------------

The register files stand at (315.69, 206.88) and (315.69, 128.88), mirrored,
and the mouth between them is 50 um tall instead of 22 um. The placement's
figures (``place_summary.rpt``) equal those of scratch ``probe-mouth`` (run
``top-route-full``) to the last digit: 30,490 cells, east strip 25.9%,
spine lane 34.0%, setup +3.3 ps at SS, and -125.2 ps (TNS -787.1 ps) on the
placement stage's trial global route, whose worst path runs from ``rst_n``
to ``u_ingress.ds_req_ready`` in the west strip.

The mouth's cells did not spread. Cell area in 4 um squares of the east
strip, from the tree stage's database (``cts.odb``), read with a short
OpenROAD script:

.. list-table::
   :header-rows: 1

   * - figure
     - ``probe-full`` (6 um)
     - this run (20 um)
   * - densest 4 um square in x 320 to 332 um, y 172 to 196 um
     - 0.74 (x 324, y 184; x 324, y 172; x 320, y 180)
     - 0.87 (x 324, y 180), 0.83 (x 324, y 184)
   * - cells in x 320 to 332 um, y 175 to 195 um
     - 905, 131.3 um2 of 240
     - 874, 123.6 um2 of 240

The merge's cells are moved east of the register files before the second
global placement (``place.tcl``, east units), so they gather at the same
place whatever the mouth's height, and the densest square there is denser
than before.

Clock tree and global route
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``probe-full`` / ``probe-e2`` (6 um)
     - this run (20 um)
   * - cells after the tree
     - –
     - 37,173
   * - setup at SS after the tree
     - –
     - +9.2 ps
   * - overflow after the first global route
     - 1,979
     - 1,313
   * - setup at SS after the electrical repairs
     - –
     - -98.9 ps
   * - pins over the slew limit after the first and second electrical repair
     - 45, 27 (``probe-e2``)
     - 22, 17
   * - setup at SS after repair
     - -22.5 / +1.3 ps
     - -53.2 ps, TNS -174.9 ps
   * - hold at FF / SS after repair
     - +10.0 / +22.8 ps
     - +10.0 / +22.7 ps
   * - slew and load lines in ``grt_drv.rpt``
     - 48 / 29
     - 52, worst 534.5 ps at ``wire20632/A``

The widening takes a third off the global route's overflow.

The -53.2 ps is again a configuration input: ``cfg_in_last`` through the
input buffer and the hold cell ``hold20859`` (HB4xp67, RVT, 195.1 ps at SS
into 7.3 fF) to ``u_engine.u_rx.beat_count[0]``; four more ``u_rx``
endpoints follow at -49.2 to -11.1 ps. The hold cell has 87.1 ps of hold
slack at FF. The hold-cell trim of ``grt.tcl`` reported 4 cells sized down
after the first hold repair and 0 after the second. Tried on the stage's
database in a scratch session, the trim again sized none, yet after it
the same HB4 read +22.1 ps of setup instead of -53.2 ps: each trial
``replace_cell`` drops the estimated parasitics of the nets it touches, so
the trim reads slacks on missing wires, and a cell whose shared input net
has lost its wire no longer looks late. In the same session, on the full
wires, BUFx2 gives hold +7.9 ps (setup +146.0 ps at the cell's output), HB1
+28.9 ps (setup +81.0 ps) and HB3 +45.6 ps (setup +43.9 ps). The trim must
estimate the touched nets again after each trial. That is not yet in the
flow, since a change to ``grt.tcl`` restarts the global and detailed
routes; the ECO after the route takes these paths instead (below).

Partial blockage at the mouth (scratch ``probe-pb``)
----------------------------------------------------

The same flow, with a partial placement blockage of 50% over 12 x 28 um east
of the register files at the spine's height during both global placements,
placed from this run's floorplan database on four threads:

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - ``probe-pb``
   * - cells in x 320 to 332 um, y 175 to 195 um
     - 874, 123.6 um2
     - 689, 108.3 um2
   * - densest 4 um square in x 320 to 332 um, y 172 to 196 um
     - 0.87
     - 0.75
   * - setup at SS after the tree
     - +9.2 ps
     - -60.6 ps (``rst_n`` to ``u_ingress.us_req_ready``, west strip)

The blockage takes 12% of the cell area out of the mouth. Its worst path
after the tree is the west strip's reset path, which the blockage does not
touch and which moves by tens of picoseconds from one placement to the
next. The blockage is not in the flow: its effect on the route is not
known.

Why the mouth stays dense
-------------------------

``place.tcl`` moves the merge's registers and input logic (677 of 1,191
cells in this run) from wherever the first global placement put them to
the east strip, at ``east_left + east_width * x / cluster_east`` and at
their old height, and holds them fixed through the second global
placement. The first placement had most of the merge's input logic in the
west strip at the spine's height, so the mapping stacks it in the first
few microns east of the register files, at the spine's height. Being
fixed, those cells are not spread by the second placement, nor by a
partial blockage (above), and legalization only removes overlaps.

Scratch ``probe-inc``: the same, with a third global placement that starts
from the held positions with the cells released (``global_placement
-skip_initial_place``; ``-incremental`` does nothing here, since every
cell is already placed), from this run's floorplan, two threads:

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - ``probe-inc``
   * - densest 4 um square in x 320 to 332 um, y 172 to 196 um, placed
     - 0.80 (x 324, y 184)
     - 0.56 (x 320, y 172)
   * - cells in x 320 to 332 um, y 175 to 195 um, placed
     - –
     - 802, 104.3 um2
   * - utilization west strip / spine lane / east strip
     - 19.8% / 34.0% / 25.9%
     - 21.8% / 42.0% / 23.9%
   * - setup at SS, placement estimate
     - +3.3 ps
     - -47.5 ps, TNS -92.9 ps
   * - setup at SS on the stage's trial global route
     - -125.2 ps
     - -298.0 ps, TNS -31,270.5 ps

The released cells spread, but drift back west into the lane and the west
strip, which is what the move was made to stop (run ``top-spine-lane``).
It is not in the flow. The next fix is to spread the moved cells inside
the east strip: keep them in a placement region there for a third
placement, or map them in both axes onto the strip's free rows.

ECO on the global route
-----------------------

The ECO after the route swaps Vt flavours. Tried on this run's global
route, with its estimated parasitics written as SPEF and read back so that
swaps do not drop them (scratch OpenROAD sessions on ``grt.odb``):

.. list-table::
   :header-rows: 1

   * - ECO
     - swaps
     - setup at SS
     - hold at FF
   * - none
     - 0
     - -49.3 ps, TNS -149.4 ps
     - +9.5 ps
   * - common ECO (``eco_vt_swaps``: every cell on each failing path, one flavour)
     - 32
     - +13.0 ps
     - -5.1 ps, -0.4 ps after 4 hold swaps
   * - top ECO (slowest cell first, undone if its output falls under 8 ps of hold)
     - 5
     - +10.7 ps
     - +9.5 ps

The common ECO speeds the input buffers that the configuration paths share
with hold-critical paths. The top's ECO stage now uses the second way
(commit a6d9534). After its swaps, in the same scratch session, ``report_wns`` and
``sta::worst_slack_scene`` read -1,074.9 ps after the swaps while
``find_timing_paths`` found no failing path and ``report_checks`` gave
+10.7 ps, a disagreement not explained here; the ECO stage writes its
final figures after a new extraction, and the sign-off's own timing
decides.

Detailed route
--------------

``flow/top/route.tcl`` on 14 threads, started at 18:16. Violations after
each iteration, counted from 0 as the router does (``build/top/logs/5_route.log``; the regions are counted
from the router's marker reports with a short script):

.. list-table::
   :header-rows: 1

   * - iteration
     - this run
     - time
     - ``probe-full`` (6 um, 10 threads)
   * - 0
     - 27,331
     - 36 min 12 s
     - 24,609 (47 min 28 s)
   * - 1
     - 5,545
     - 52 min 10 s
     - 5,361 (59 min 45 s)
   * - 2
     - 3,526
     - 28 min 56 s
     - 3,290 (31 min 10 s)
   * - 3
     - 583
     - 24 min 16 s
     - 526 (16 min 31 s)
   * - 4
     - 259
     - 16 min 51 s
     - 247 (11 min 36 s)
   * - 5
     - 200
     - 16 min 00 s
     - 154 (9 min 22 s)

Where the markers lie (``route_drc.rpt-N.rpt``; the mouth is counted in
x 314 to 336 um, y 157 to 207 um, the spine between the bank rows):

.. list-table::
   :header-rows: 1

   * - after iteration
     - spine
     - east mouth
     - east strip
     - west strip
     - over the banks
   * - 1, this run
     - 3,058
     - 1,381
     - 537
     - 478
     - 91
   * - 1, ``probe-full``
     - 2,706
     - 1,526
     - 562
     - 470
     - 97
   * - 3, this run
     - 242
     - 312
     - 16
     - 13
     - 0
   * - 3, ``probe-full``
     - 254
     - 243
     - 10
     - 15
     - 4
   * - 5, this run
     - 6
     - 192
     - 1
     - 1
     - 0
   * - 5, ``probe-full``
     - 1
     - 151
     - 2
     - 0
     - 0

.. image:: images/lwaftr_top_mouth_drc_iter3.png
   :width: 480

The picture (``DRC=1 scripts/congestion_map.py`` over this run's
placement, markers after iteration 3, each drawn at least 1 um
wide) shows the markers left in the spine and the cluster at the mouth,
just east of the register files at the spine's height.

The wider mouth does not change the route: the totals follow those of
``probe-full`` within 11%, and the mouth holds as many markers as before
or more (312 against 243 after iteration 3, 192 of 200 against 151 of 154 after iteration 5), since the stacked
merge logic (above) is what crowds it. The route was
still running when this record was written; ``make top-gds`` goes on
into the ECO and GDS stages when it ends, and the top's sign-off run is
queued after it. Their figures belong to the next record.

Decisions and next steps
------------------------

- The 20 um spacing stays in the flow: it costs nothing at placement or
  in timing, takes a third off the global route's overflow, and the
  build that carries it is the one now routing.
- The next fix is at the cause: spread the merge's moved cells inside the
  east strip before legalization (a placement region for a third global
  placement, or a mapping in both axes onto the strip's free rows), judged
  by the mouth's densest square and a first detailed-route iteration.
- The hold-cell trim of ``grt.tcl`` must estimate the touched nets again
  after each trial swap. Both changes restart the global route, so they
  wait for the current route to end.
- Not done in this run: a finished detailed route, the ECO on routed
  parasitics, GDS and the top's sign-off.

