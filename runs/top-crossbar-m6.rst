Top crossbar on M6 over the banks
=================================

Run ``top-spine-lane`` left the top's global route with 3,645 overflows
after ten rounds, 3,248 of them on M6, and setup at -856.6 ps from
detoured crossbar nets. This run finds why the router would not use M6
over the banks, removes both causes, and rebuilds the top on the bank
views of run ``bank-pin-edge``.

Probes
------

Each probe is a scratch global route from ``build/top-lane4/cts.odb`` (the
placement and tree of run ``top-spine-lane``, on the bank views of run
``bank-port-delay``), four rip-up rounds unless noted, with the stage's
adjustments (0.15 on M2 to M7, 0.5 on M2 and M4 in the pin bands beside the
lane) except where the row says otherwise. Slack is read on the global
route's parasitics before any repair.

.. list-table::
   :header-rows: 1

   * - probe
     - M6 resource
     - overflow (M6)
     - setup at SS (ps)
     - hold at FF (ps)
   * - stage settings
     - 1,581,187
     - 31,513 (26,406)
     - not read
     - not read
   * - bank stacks' V5 and V6 cuts removed, their M6 plates kept
     - 1,580,527
     - 29,957 (25,779)
     - not read
     - not read
   * - bank stacks removed from M6 and M7 entirely
     - 1,616,985
     - 23,849 (19,300)
     - -49.0
     - -4.4
   * - the same, pin bands at 0.9
     - 1,616,985
     - 32,967 (25,431)
     - -29.8
     - -36.1
   * - M6 and M7 without the 0.15 adjustment
     - 2,076,468
     - 8,135 (7,403)
     - -39.0
     - -18.6
   * - both
     - 2,123,766
     - 3,625 (3,070)
     - -15.5
     - -32.4
   * - both, twelve rounds (13 min 39 s)
     - 2,123,766
     - 180 (127)
     - -183.9
     - -25.4

Two causes stood out.

- The overflow report of the stage's route gave most overflowing gcells
  over the banks a horizontal capacity of 3, where M6 has 8 tracks a gcell
  (0.57 um at a 0.064 um pitch). The global router treats M6 as a
  transition layer, since its via is fat against its pitch, and halves M6
  over every obstruction on M5. The bank's abstract obstructs all of M5,
  so M6 is halved over all four banks, and the kit's 0.15 took it down to
  3. Without the 0.15 on M6 and M7 it is 4, still half the tracks.
- The top's grid joins each bank strap to each M8 strap with a stack of 14
  cuts a layer whose M6 plate is 1.6 um tall. One stands on every bank
  strap (5.4 um apart) under every M8 strap (3.2 um of every 10 um), so
  about a third of the M6 tracks over the banks end within 5.4 um.
  Removing the cuts alone changed nothing: the plates stay.

The remaining overflow after twelve rounds lies in the lane (157 of 178
gcells at the spine's height). Setup read worse after twelve rounds than
after four, on the bank result nets to the merge, whose repeaters the
placement had put for straight routes:

.. code-block:: text

   u_bank0/up_res_valid -> place12992 BUFx3 (57.5 fF) -> place12991 BUFx5   287.8 ps
     -> merge select -> u_merge.us_t6_data[52]/D      slack -183.9 ps (before repair)

Changes
-------

- ``flow/top/pdn.tcl``: the stacks from the bank straps and from the SRAM
  and register-file grids to M8 keep three rows of cuts (``-max_rows 3``),
  a 0.28 um plate on M6. Three cuts a layer add about 0.03 ohm a rail a
  bank over 391 stacks. The grid builder drops 100 stacks where an M8 strap
  only partly covers a strap's end (PDN-0195), at the ends of the banks'
  straps; every shape stays connected (PSM-0040).
- ``flow/top/grt.tcl``: M6 and M7 without the 0.15 adjustment; up to twenty
  rip-up rounds, ending once no overflow is left.

.. image:: images/lwaftr_top_congestion_lane4.png
   :width: 480

The picture draws in red every gcell that the stage's route of run
``top-spine-lane`` (ten rounds, 3,645 overflows) left over capacity, over
the placement of ``top-lane4`` (``scripts/congestion_map.py``). Besides the
lane, the overflow over the banks stands in short vertical dashes: the
columns of the bank straps' via stacks, under the M8 straps.

Rebuild on the bank views of run ``bank-pin-edge``
---------------------------------------------------

``build/top`` was built again from synthesis with these changes (synthesis
and placement unchanged otherwise):

.. code-block:: text

   placement: 29,858 cells, setup +2.7 ps at SS (placement parasitics)
              1,385 cells moved off the bank cluster, 1,086 into the lane
              congestion estimate (ten rounds, no adjustment): 110 overflows, setup -50.6 ps
   tree:      317 clock gate copies; flops 407.4 to 517.6 ps at SS, mean 466.2
              bank clock pins 214.2 to 216.5 ps at SS, 128.2 to 129.9 ps at FF
              setup +14.2 ps at SS, hold -2.3 ps at FF (placement parasitics)

The two reset paths of run ``top-spine-lane`` to the request readies are
gone from the worst paths after the tree.

The stage's global route (twenty rounds, 33 min) came to 21 overflows (9 on
M6), but setup read -747.8 ps at SS, and the repair that follows had not
printed its first line after 45 minutes, so it was stopped. A copy of the
route written before repair shows the cause: 7,825 flop clock pins arrive
after 600 ps at SS, against at most 517.6 ps after the tree, since the
clock trunk's nets were laid on the low metals (``clock_centre`` BUFx24,
49.4 fF, 202.3 ps), and long data nets were too (``wire14390`` BUFx16f,
67.0 fF, 526.9 ps):

.. code-block:: text

   u_ingress.ds_hole_u[2]/CLK   clock at 798.5 ps
     -> place12424 BUFx5 (82.2 fF) -> wire14390 BUFx16f (67.0 fF, 526.9 ps) -> place12423 (253.6 ps)
     -> ... -> _41431__split7/ENA            slack -747.8 ps

Three scratch routes of the same tree followed, each to its first
parasitics without repair:

.. list-table::
   :header-rows: 1

   * - route
     - rounds
     - overflow (M6)
     - setup at SS (ps)
     - hold at FF (ps)
     - hold at SS (ps)
   * - stage settings, clock on M4 to M7
     - 20
     - 21 (9)
     - -747.8
     - -15.8
     - +12.0
   * - clock trunk on M6 and M7, critical 10% first, resistance-aware
     - 20
     - 154 (135)
     - -321.8
     - -22.7
     - -14.4
   * - the same
     - 8
     - 1,601 (1,448)
     - -42.7
     - -47.4
     - -41.3
   * - the router's other engine (``-use_cugr``), clock on M6 and M7
     - 20
     - 35,700 wire overflow
     - -1,253.2
     - -4.1
     - +4.6

More rounds cost timing on every setting: the rounds detour nets without
regard to their slack. The eight-round route keeps the clock in place
(launch at 563.6 ps on its worst path) and fails only on clock-gate
enables and the merge's lookup data, by at most 42.7 ps. Its overflow lies
along the lane (740 at the spine's height), beside it over the banks (446
at y 160 to 170 um, where M6 counts half its tracks) and in the west
strip. The stage now runs these settings with eight rounds.

.. image:: images/lwaftr_top_congestion_crossbar.png
   :width: 480

The picture draws the overflow of the eight-round route over the placement
of ``build/top``: the lane, two rows over the east banks at the height of
the prefix register files' far edges, and single gcells elsewhere.

Repair on the global route's parasitics
---------------------------------------

On the stage's route, ``repair_design`` had not printed its first line
after 30 minutes and was stopped. A scratch repair of the same route
without it took a minute: setup repair reached +10.5 ps with five Vt
swaps, hold repair cleared 348 endpoints at FF (-47.4 ps) with 102 buffers
and 54 resizes, and ended at +10.0 ps at FF, +22.5 ps hold at SS and
-159.7 ps setup at SS, read before the new buffers' nets were routed. The
stage now runs setup and hold repair only, since slew and load were
repaired after the tree.

The global route's drive check still lists the scan-enable net at the
split clock gates' SE pins, up to 1,452.4 ps of slew against 320 ps
(``_41437__split12/SE``): that net is not yet a buffered tree.

The stage run with these settings reproduced the scratch route exactly
(1,601 overflows, -42.7 ps, -47.4 ps) and its setup repair (+10.5 ps, five
Vt swaps). The incremental global route that follows the hold repair,
which reroutes the repaired nets, had not finished 50 minutes later
(started about 21:10, still running at 22:01), so the stage has not yet
written ``grt.odb``. With overflow left, that step seems to run the rip-up
rounds again over the whole congested route; it is the next thing to fix,
by routing only the repaired nets or by repairing hold after the detailed
route.

A scratch in its place, on the same route: setup and hold repair as in the
stage, legalization, then a full global route with the same eight rounds
(seven minutes), gave 1,816 overflows, setup -197.9 ps at SS, hold +9.1 ps
at FF and +20.4 ps at SS. The reroute moves other nets as well and gives
back the setup that the eight rounds had kept, so it is not taken into the
stage.

What was not run
----------------

No detailed route, extraction, GDS or sign-off has finished on this
floorplan, and every figure above is an estimate on the SRAMs' typical-only
views. The probes of the first table used the placement of run
``top-spine-lane`` on the older bank views; the routes of the second table
and the stage used ``build/top`` on the views of run ``bank-pin-edge``.
