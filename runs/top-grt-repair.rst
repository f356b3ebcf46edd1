Top global route: repair that finishes, and the first detailed routes
=====================================================================

Run ``top-crossbar-m6`` left the top without a ``grt.odb``: the stage's
incremental route after hold repair had not finished after 50 minutes, and
``repair_design`` had stalled on the global route's parasitics. This run
finds both causes, rebuilds the top from synthesis, and starts the first
detailed routes of the crossbar floorplan.

Every figure is an estimate on the SRAMs' typical-only views; slack is read
on the global route's parasitics unless the row says otherwise.

Rebuild
-------

The build folder was empty, so both levels were built again from the
committed files (flow of commit ccff230 with the changes below):

- ``make bank-gds`` (80 min) and ``make bank-abstract``: the bank's LEF and
  its SS, TT and FF Liberty views came out byte for byte equal to the
  committed views of run ``bank-pin-edge`` (``cmp``).
- ``make top-cts``: 317 clock gate copies; setup +14.2 ps at SS and hold
  -2.3 ps at FF after the tree, as in run ``top-crossbar-m6``.

Scan enable at the split clock gates
------------------------------------

The gate copies' SE pins hung on the placement's scan-enable tree without
repair, since ``repair_design`` after the copies ran with ``scan_en`` under
case analysis and so left it alone as a constant. ``flow/top/cts.tcl`` now
releases it for that repair, as placement does: 115 nets over the slew
limit, 131 buffers. On the stage's global route after its timing repair
(no electrical repair yet) the worst SE slew at a split gate was 623.1 ps,
against 1,452.4 ps in run ``top-crossbar-m6``; the electrical repair below
takes the rest.

Incremental global route
------------------------

``global_route -end_incremental`` takes every setting anew: without
``-congestion_iterations`` it runs fifty rip-up rounds, without
``-resistance_aware`` and ``-allow_congestion``. With overflow left it ran
those rounds over the whole route. The stage now gives it the first route's
settings and two rounds (``TOP_GRT_INC_ROUNDS`` for a scratch run):

.. list-table::
   :header-rows: 1

   * - incremental rounds
     - stage time
     - setup at SS after repair (ps)
     - hold at FF after repair (ps)
   * - 1 (scratch)
     - 29 min
     - +2.4
     - -18.3
   * - 2 (the stage, ``make top-grt``)
     - 29 min
     - +2.4
     - -18.3
   * - 5 (scratch)
     - 29 min
     - +2.4
     - -18.3

The first route (eight rounds) left 1,621 overflows at -27.7 ps setup and
+2.0 ps hold at FF before repair. The hold misses after the incremental
route are configuration inputs (``cfg_in_data[0]`` to
``u_engine.u_rx.packet_header[0]``, -18.3 ps), which met hold when the
repair ran: the reroute moved them.

Electrical repair on the global route
-------------------------------------

The resizer reroutes every net it changes with the router's last settings,
eight rounds here, which is why ``repair_design`` stalled. With the router
held to one round (``grt::set_congestion_iterations 1``) it finished in
7 minutes (scratch, no margin): 285 pins over the slew limit became 84, the
worst slew 666.7 ps became 370.0 ps, setup -26.7 ps.

The stage now runs, on the eight-round route: ``repair_design`` with 20 ps
slew and 10% load margins, setup repair, hold repair, an incremental route,
hold repair again and a second incremental route (55 min, scratch
``probe-g2`` with the stage's script):

.. code-block:: text

   electrical repair: 482 pins, 188 resized, 466 buffers in 380 nets   setup -26.7 ps
   setup repair: 59 endpoints, 39 resized (31 Vt), 2 buffers removed
   hold repair: 220 endpoints, 151 buffers
   legalization: 396 cells moved off the bank cluster, 265 into the lane, 131 to the strips
   after the incremental route: setup -114.4 ps at SS, hold -14.8 ps at FF
   second hold repair: 238 endpoints, 111 buffers
   after the second route: setup -114.4 ps at SS, hold +10.0 ps at FF, +20.6 ps at SS
   86 pins over the slew limit (worst wire14102/A, 607.3 ps)

The worst setup path after it starts at a bank output:

.. code-block:: text

   u_bank1/clk                                         298.4 ps
   u_bank1/up_res_valid  41.5 fF, 337.3 ps slew        951.6 ps   (653.2 ps in the bank's view)
   wire20134 BUFx12f at x 326.2 um, 123 um away        1104.4 ps
   ... merge select, 35 loads ...
   u_merge.us_t6_data[52]/D                           1600.8 ps   slack -114.4 ps

The bank's output pin is at (203.3, 186.9) um, on its edge at the spine; the
net's route climbs on M7 to y 244 um over the bank, runs east on M6 in
several jogs and comes down to the buffer at the strip's edge. Two causes:

- A bank output is weak (520 ps at 1.4 fF, 665 ps at 46 fF in the view) and
  nothing put its first buffer beside it.
- The repair's buffers over the banks were legalized only after the hold
  repair, when the lane rule moved 396 of them away from where the repair
  had meant them.

Detailed route of the eight-round route
---------------------------------------

``make top-route`` on the stage's ``grt.odb`` above (1,621 overflows,
+2.4 ps, -18.3 ps), ten threads:

.. code-block:: text

   iteration 0: 22,491 violations, 41 min 47 s
   iteration 1: 15,075 at 40% after about 28 min

It was stopped there: at that rate the route needs several hours and would
not finish in the session. A first iteration alone on the route of
``probe-g2`` (``TOP_ROUTE_ITER=0``, 37 min) gave 24,157 violations, and its
report shows where they lie:

.. code-block:: text

   by region: spine 9,650   east strip 8,783   west strip 5,460   over the banks 264
   by type:   end-of-line keep-out 7,055, rechecks 6,004, shorts 4,032,
              metal spacing 3,650, cut spacing 1,980, end-of-line spacing 1,094
   by layer:  M2 4,834, M5 4,258, M6 4,023, M4 3,409, M3 2,974, M7 2,285
   east strip, x 310 to 340 um: 8,710 of 8,783; y 160 to 200 um: 3,575
   west strip: y 100 to 260 um, 5,428 of 5,460

.. image:: images/lwaftr_top_drc_iter0.png
   :width: 480

The picture (``DRC=1 scripts/congestion_map.py`` over the stage's
placement) draws each marker at least 1 um wide. Besides the spine, the
markers cover the strips' cells wherever they stand: the global placement
keeps them in a band about the spine's height, y 90 to 280 um in the west
strip and the narrow column between the banks and the east register files,
and leaves the rest of the strips' rows empty, at 20 to 26% utilization of
the rows overall. The global route counted those bands as routable (few
overflows there), while pin access and the crossbar's nets arriving from the
spine fill their M2 to M5. Over the banks the route is nearly clean.

ECO on a routed database
------------------------

A scratch on the routed bank tested whether hold buffers can be added after
the detailed route: 149 hold buffers, legalization, an incremental global
route, then ``detailed_route``. The router assigned tracks to every wire
again (58,065 vertical wires) and started a 0th iteration over the whole
bank (1,551 violations at 40%, stopped). A buffer ECO after the detailed
route therefore costs a full detailed route here, so the top's hold, slew
and setup must close at the global route, and the routed ECO is held to Vt
swaps, which keep every cell's outline and pins. The top's ECO stage now
swaps for hold at FF too, as the bank's does.

Twenty rounds
-------------

The same stage with twenty rounds (``TOP_GRT_ROUNDS=20``, scratch
``probe-g3``) left 172 overflows at -178.2 ps setup and -37.7 ps hold at FF
before repair; its ``repair_design`` had not passed its first line after
35 minutes and it was stopped.

Changes and what ran them
-------------------------

- ``flow/top/cts.tcl``: scan enable released for the repair after the gate
  copies (commit 32f3067; in every run above).
- ``flow/top/grt.tcl``: incremental routes with the first route's settings
  (32f3067; the stage run and every scratch); electrical repair with the
  router held to one round, hold repaired again after the first
  incremental route (48ca6ec; ``probe-g2``); the electrical repair's
  buffers legalized and routed before timing repair (48ca6ec; not in
  ``probe-g2``, first run in the scratches below).
- ``flow/top/route.tcl``: a violation report after every iteration.
- ``flow/top/eco.tcl``: hold Vt swaps at FF, as in the bank (not yet run on
  the top).
- ``flow/top/place.tcl``: a buffer for each bank output in the lane beside
  its pin (648 buffers), and ``TOP_PLACE_DENSITY`` for a scratch placement.

Scratch ``probe-ob`` ran the committed scripts of commit d5a92b8 from the
stage's floorplan (placement with the bank output buffers, tree, global
route with every change above):

.. code-block:: text

   placement: 648 bank outputs buffered, setup +3.3 ps at SS
              (-82.8 ps on the placement's congestion estimate, against -50.6 ps without them)
   tree:      setup +14.1 ps at SS, hold -2.3 ps at FF
   route:     1,561 overflows (1,407 on M6), setup -10.5 ps, hold -5.7 ps at FF (before repair;
              -27.7 ps and +2.0 ps without the buffers)
   electrical repair: 462 pins, 189 resized, 392 buffers; legalized and routed:
              setup -36.8 ps, hold -79.6 ps at FF
   setup repair: 15 endpoints, 7 Vt swaps; hold repair: 464 endpoints, 155 buffers
   after the incremental route: setup -105.8 ps at SS, hold -4.0 ps at FF, +22.2 ps at SS
   second hold repair: 149 endpoints; unchanged after the second route
   52 pins over the slew limit (worst wire13823/A, 566.2 ps)

The output buffers took 17 ps off the first route's setup. The setup
miss after the repair is no longer a bank path but one that the hold repair
made, on the configuration inputs (input delay 550 ps late and 0 ps early):

.. code-block:: text

   clock 603.4 + input delay 550.0                   1153.4 ps
   cfg_in_data[56] -> hold16911 HB4xp67 (2.6 fF)      128.3 ps
   -> wire847 BUFx16f                                  49.9 ps
   -> hold20152 HB4xp67 (10.6 fF, 191.6 ps slew)      197.6 ps
   -> place13182 BUFx3 -> u_engine.u_rx.packet_beat1[56]/D   1634.0 ps, slack -105.8 ps

Two hold cells give 326 ps at SS on a path whose hold needs about 65 ps at
FF. The hold repair keeps 10 ps of setup margin on its own estimate, but
the second hold cell drives 10.6 fF after the incremental route. The next
ones are the same inputs, ``core_rst_n`` (-74.5 ps) and clock-gate enables
(-59.3 ps). The hold repair on these inputs is the next thing to bound.

Still running at the end of the session: ``probe-ob``'s first
detailed-route iteration, and ``probe-d40`` (the same with placement
density 0.40). ``probe-d40``'s placement spreads the west strip's cells from
y 90 to 280 um to y 65 to 295 um, at a cost: 31,423 cells and setup
-40.3 ps at SS (-73.3 ps on the congestion estimate).

What was not run
----------------

No detailed route finished, so there is no extraction, GDS, ECO or sign-off
of this floorplan; every slack above is an estimate on the global route's
or the placement's parasitics.
