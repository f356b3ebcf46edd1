Anole-LWAFTR runs
=================

One row for each run that decided something, failed ones too. Timing is at
the SS corner in the functional mode, from placement with ideal clocks and
estimated parasitics, on the SRAMs' typical-only views with a 10% derate,
so every slack here is an estimate. Hold is the placed estimate without a
clock tree, except in run ``bank-cts``, whose slack comes after the clock
tree and its repairs, setup at SS and hold at FF. Overflow counts global-route overflows, DRC the router's
violations. Area is the die, with the cells and utilization where they
decided the run. A dash marks a figure the run did not produce.

Bank partition
--------------

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - ``bank-synth``
     - synthesis
     - –
     - –
     - –
     - –
     - –
     - 10,244 cells, 1,403 um2 of logic
   * - ``bank-gpl-halo``
     - global placement, diverged (GPL-0305)
     - –
     - –
     - –
     - –
     - –
     - planned outline
   * - ``bank-scan-enable``
     - placement, ``scan_en`` free
     - -682.7
     - –
     - –
     - –
     - –
     - planned outline
   * - ``bank-crossings``, planned 8 um band
     - placement and global route
     - +25.5
     - 0
     - +18.2
     - 9,693 gcells
     - –
     - 136.1 x 176.6 um, 55.2%
   * - ``bank-crossings``, 11.5 um band
     - placement and global route
     - +20.1
     - 0
     - +18.4
     - 8,492 gcells
     - –
     - 138.7 x 180.1 um, 53.1%
   * - ``bank-crossings``, write buffers, pins off the middle
     - placement and global route
     - +2.3
     - 0
     - +20.6
     - 2,531 gcells
     - –
     - 138.2 x 179.6 um, 54.1%
   * - ``bank-crossings``, row-free strip, 11 um band
     - placement, global route, scratch detailed route
     - +28.4
     - 0
     - +26.9
     - 0
     - 11,334
     - 138.186 x 179.55 um, 53.8%
   * - ``bank-band-pins``, 8 um band after the read halves left it
     - placement and global route
     - +33.3
     - 0
     - +23.3
     - 777
     - –
     - 135.864 x 176.58 um, 55.6%
   * - ``bank-band-pins``, write data split
     - placement and global route
     - +23.2
     - 0
     - +24.3
     - 3
     - –
     - 135.864 x 176.58 um, 55.7%
   * - ``bank-band-pins``, final
     - placement, global route, scratch detailed route
     - +54.9
     - 0
     - +24.1
     - 0
     - 54
     - 135.864 x 176.58 um, 55.7%, 11,859 cells
   * - ``bank-cts``
     - clock tree, setup and hold repair
     - +20.2
     - 0
     - +9.1 at FF
     - –
     - –
     - 135.864 x 176.58 um, 56.4%, 1,134 hold buffers
   * - ``bank-grt``, kit adjustment 0.25
     - clock tree and global route, no convergence in 150 rounds
     - –
     - –
     - –
     - 387 after 5 rounds
     - –
     - 1,134 plain hold buffers
   * - ``bank-grt``, channel trunks, band buffers, adjustment 0.10
     - clock tree, global route and repair
     - -20.6
     - -20.6
     - +6.8 at FF
     - 0
     - –
     - 135.864 x 176.58 um, 56.4%, 713 hold buffers
   * - ``bank-grt``, first detailed route
     - detailed route, stopped after 21 iterations
     - –
     - –
     - –
     - 0
     - 561
     - same database
   * - ``bank-route``, 12 iterations
     - detailed route and fill
     - -17.7
     - –
     - -3.7 at FF
     - 0
     - 772
     - same database
   * - ``bank-signoff``
     - ECO, GDS, views, full ``signoff run``: FAIL (grid, routing, DRC, LVS shorts, hold, slew)
     - +2.2
     - 0
     - -3.7 at FF
     - –
     - 772
     - 56.41%, 17.68% SLVT
   * - ``bank-grt-mouth``, 0.45 over the west mouth
     - global route, stopped: capacity wrapped on M3 and M5, no convergence on M2 and M4 in 40 minutes
     - –
     - –
     - –
     - not removed
     - –
     - same placement as ``bank-grid-row``
   * - ``bank-grid-row``, lowest row through the strip
     - clock tree, global route and repair
     - +4.1
     - –
     - +7.4 at FF
     - 0 after 6 rounds
     - –
     - 135.864 x 176.58 um

   * - ``bank-clock-trunks``, a trunk per channel, chains by clock gate
     - clock tree, global route and repair
     - +13.2
     - 0
     - +4.2 at FF
     - 0 at adjustment 0.10
     - –
     - 135.864 x 176.58 um, 56.2%, 354 hold buffers
   * - ``bank-port-delay``, input ports through a delay cell
     - detailed route (8 iterations), ECO, GDS, full ``signoff run``: FAIL only on rows that cover nothing, routing open
     - +0.9
     - 0
     - +3.1 at FF
     - 0 at 0.25
     - 3
     - 23,991 um2, 56.3%, 166 hold buffers

   * - ``bank-sram-edge``, hold delay cells and SRAM pin edge reroute as an ECO (not kept)
     - ECO on the routed bank of ``bank-port-delay`` (10 iterations), GDS, views, full ``signoff run``: FAIL on drc and lvs, routing open (ECO route lost its patches)
     - +1.9
     - 0
     - +7.6 at FF
     - –
     - 4 (router), 11,099 (sign-off)
     - 23,991 um2, 166 hold buffers and 65 delay cells
   * - ``bank-edge-blockage``, 3.5 um hard blockage at the SRAM pin edges after global placement (not committed)
     - global route: no overflow after 100 rounds; the route after its repair did not converge in 75 minutes, stopped
     - -50.1 before repair
     - –
     - -8.4 at FF before repair
     - 2 after 50 rounds, 0 after 100
     - –
     - 23,991 um2, 76 hold buffers at the tree
   * - ``bank-pin-edge``, rows cut 3.5 um at the SRAM pin edges, M5 edge track obstructed, hold Vt ECO
     - detailed route (7 iterations), ECO, GDS, views, full ``signoff run``: PASS, 29 passed
     - +8.0
     - 0
     - +10.9 at FF
     - 0 at 0.25
     - 0
     - 23,991 um2, 56.3%, 44 hold buffers; four supply straps trimmed

Top
---

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - ``top-synth-bank-sources``
     - synthesis
     - –
     - –
     - –
     - –
     - –
     - 26,828 cells
   * - ``top-floorplan-outline``
     - floorplan on a provisional bank abstract
     - –
     - –
     - –
     - –
     - –
     - 360.72 um square
   * - ``top-place-scan-enable``
     - placement, ``scan_en`` free
     - -1,795.7
     - –
     - –
     - –
     - –
     - –
   * - ``top-place-west-strip``, 20 um west strip
     - placement
     - -344.9
     - -2,536.2
     - –
     - –
     - –
     - 367.74 um square, 29,781 cells
   * - ``top-place-west-strip``, 36.8 um west strip
     - placement and global route, 10 rounds
     - +6.6 (-42.1 after global route)
     - 0 (-117.3)
     - –
     - 209
     - –
     - 367.74 um square, 28,549 cells
   * - ``top-place-bank-views``, new RTL and bank views
     - placement and global route, 10 rounds
     - +8.0 (-95.9 after global route)
     - 0 (-102.6)
     - –
     - 108
     - –
     - 361.8 um square, 28,715 cells
   * - ``top-cts``, strip trunks, bank taps, subtree retaps
     - clock tree, setup and hold repair
     - -73.6
     - –
     - -67.9 at FF
     - –
     - –
     - 43,234 cells, about 13,450 hold buffers
   * - ``top-cts-gates``, split gates, builder's balancing
     - clock tree, setup and hold repair
     - -65.8
     - –
     - -38.2 at FF
     - –
     - –
     - 36,574 cells, 6,411 hold buffers
   * - ``top-cts-gates``, no balancing, bank feed near the port
     - clock tree, setup and hold repair
     - +13.8
     - 0
     - -42.5 at FF
     - –
     - –
     - 35,655 cells, 187 hold buffers
   * - ``top-grt``
     - global route and repair
     - -556.7
     - –
     - -98.9 at FF
     - 0
     - –
     - 331 hold buffers, 620 repair buffers
   * - ``top-route``, two iterations
     - detailed route, fill, Vt-swap ECO (5,560 swaps), GDS
     - -270.0
     - –
     - -114.5 at FF
     - 0
     - 34,380, 28,495 in the spine
     - 39,266 cells, 12.54% SLVT
   * - ``top-signoff``
     - full ``signoff run``: FAIL (gatesim, equiv, rtl, routing, power, ir, drc, lvs, slack, clocks, electrical, levels)
     - -299.8
     - –
     - -155.7 at SS, -123.4 at FF
     - –
     - 6,692 DRC markers
     - 361.8 um square, 83.97% with the banks
   * - ``logic-synth-rtl``, ``synth -nofsm -nordff``
     - synthesis, rtl check on the netlist
     - –
     - –
     - –
     - –
     - –
     - 7,429 flops, 63,837.8 um2 with macros
   * - ``logic-bank-scan``, synthesis of ``logic-synth-rtl``
     - placement and global route, 10 rounds; equiv, rtl, gatesim
     - +64.3 (-65.3 after global route)
     - 0 (-2,577.6)
     - –
     - 210
     - –
     - 28,216 cells
   * - ``logic-read-swap``
     - own test of the merge assertion
     - –
     - –
     - –
     - –
     - –
     - –
   * - ``handoff-views``
     - hand-off views and port budgets on the layouts of ``top-signoff`` and ``bank-signoff``
     - –
     - –
     - –
     - –
     - –
     - –
   * - ``top-spine-islands``, 10 um spine with five islands, clock trunk
     - placement, clock tree and repair, global route
     - -754.8 after the tree (-261.0 placed)
     - –
     - -19.6 at FF
     - 95 at placement (10 rounds); full route not finished
     - –
     - 363.96 um square, 29,855 cells placed, 338 gate copies
   * - ``top-spine-lane``, one repeater lane in the spine, merge and prefix held in the east strip (build ``top-lane4``)
     - placement, clock tree and repair, global route (10 and 20 rounds, not converged), no detailed route
     - -37.3 after the tree (-12.6 placed), -856.6 at global route
     - –
     - +7.2 at FF after the tree
     - 3,645 after 10 rounds (3,248 on M6 along the spine)
     - –
     - 363.96 um square, 29,853 cells placed, 330 gate copies
   * - ``top-crossbar-m6``, M6 and M7 counted whole over the banks, three rows of cuts in the bank straps' stacks, clock trunk on M6 and M7
     - placement, clock tree and repair, global route (8 and 20 rounds); incremental route after repair not finished
     - +14.2 after the tree, -42.7 at global route (8 rounds), -747.8 (20 rounds)
     - –
     - -2.3 at FF after the tree, -47.4 at global route
     - 1,601 after 8 rounds, 21 after 20
     - –
     - 363.96 um square, 29,858 cells placed, 36,289 after the tree
   * - ``top-grt-repair``, rebuilt from synthesis; scan enable repaired after the gate copies, incremental routes with the first route's settings, electrical repair on the global route
     - global route and repair; detailed route stopped in its second iteration
     - +2.4 after repair (stage), -114.4 with electrical repair (scratch ``probe-g2``)
     - –
     - -18.3 at FF (stage), +10.0 (``probe-g2``)
     - 1,621 after 8 rounds, 172 after 20
     - 22,491 after the first iteration
     - 363.96 um square, 36,447 cells after repair (stage)
   * - ``top-grt-clock``, scratch runs of the global route: clock tree cells held in place, repeaters off the banks where their longest net is shortest; strips spread to density 0.40
     - global route and repair; detailed route of ``probe-bal`` in its fourth iteration at the end of the session; ``probe-d40`` stopped after its first
     - -8.2 (``probe-bal``), -22.5 (``probe-full``, flow of 8d9cdd4 from placement), -53.2 (``probe-d40``)
     - –
     - +10.0 at FF (all three)
     - 1,561 (``probe-bal``), 1,979 (``probe-full``), 801 (``probe-d40``)
     - 25,187 after the first iteration and 5,097 after the second, 2,978 after the third (``probe-bal``); 26,027 after the first (``probe-d40``)
     - 363.96 um square
   * - ``top-route-full``, detailed route of ``probe-full`` (flow of 8d9cdd4); hold cells sized down and a second electrical repair at the global route (scratch ``probe-e2``); prefix register files 20 um from the spine (scratch ``probe-mouth``)
     - detailed route in its eleventh iteration when recorded; global route and repair (``probe-e2``); placement (``probe-mouth``, its tree running when recorded)
     - -22.5 (``probe-full``), +1.3 (``probe-e2``)
     - -212.3 (``probe-full``), 0 (``probe-e2``)
     - +10.0 at FF (both)
     - 1,979 (both)
     - 24,609 after the first iteration, 77 after the tenth, 76 of them in the east strip's mouth
     - 363.96 um square
   * - ``top-route-mouth``, ``make top-gds`` of 9cd184e: prefix register files 20 um from the spine; partial blockage at the mouth (scratch ``probe-pb``) and a third, free placement (scratch ``probe-inc``); top ECO tried on the global route
     - detailed route in its seventh iteration when recorded; placement and tree (``probe-pb``), placement (``probe-inc``)
     - -53.2 after the global route's repair, +10.7 after the ECO tried; +9.2 after the tree (``probe-pb`` -60.6, ``probe-inc`` -47.5 placed)
     - -174.9 after the global route's repair, 0 after the ECO tried
     - +10.0 at FF, +9.5 after the ECO tried
     - 1,313
     - 27,331 after the first iteration, 5,545 after the second (1,381 in the east mouth), 3,526 after the third, 583 after the fourth (312 in the mouth), 200 after the sixth (192 in the mouth)
     - 363.96 um square, 37,173 cells after the tree
   * - ``top-route-spread``, ``make top-gds`` of 643b965: the merge's moved cells spread (c58682b) and a partial blockage at the spine's east end (46f7166, scratch ``probe-pb2``); third placement of the east strip tried (diverged); lane filled to 0.65 in the global route's electrical repair (4ce29a6, scratch ``probe-lane``, then ``make top-grt``); router stopped after iteration 4 (13b5d3b)
     - detailed route stopped in its seventh iteration (643b965); global route (``probe-pb2``, ``probe-lane``, ``make`` of 4ce29a6)
     - +11.5 after the global route's repair (``probe-pb2`` +10.3, ``probe-lane`` +10.5, ``make`` of 4ce29a6 +2.9); -18.2 after the tree
     - 0 after the global route's repair
     - +10.0 at FF, +21.1 at SS (all three)
     - 1,844
     - 24,557 after the first iteration, 4,327, 2,703, 308, 68 after the fifth (65 in the spine's lane, the east mouth clean), 58 after the sixth (1 h 35 min on one thread)
     - 363.96 um square, 37,031 cells after the tree
   * - ``top-lane-straps``, ``make top-gds`` of 60b1482 and 3af1f0a: the lane keeps one M5 strap of each net in four (its last router markers stood at the straps); a placement estimate clears the estimator's list of changed nets (EST-0104); a repair by routing the routed database again tried on the bank (DRT-1231)
     - detailed route (five iterations, 1 h 57 min); ECO, GDS and sign-off running when recorded
     - +0.1 after the global route's repair, -74.1 on the first route
     - 0 after the global route's repair
     - +10.0 at FF, +16.1 at SS
     - 838 (M6 770); lane 52 after the repair, against 754
     - 15,534 after the first iteration, 2,117 after the second (697 in the spine, against 2,779), 1,319 after the third (424 in the spine, 371 at the east mouth), 39, and 6 after the fifth, none in the spine
     - 363.96 um square, same placement as ``top-route-spread``
   * - ``checks-hold-ss``, ``make`` of 19da37f from an empty build: flat timing times setup and hold in every session, the hold ECO of both levels looks at SS as well, the placed bank's supply is checked in CI; bank rebuilt and signed off (PASS), top routed, signed off (FAIL on two DRC rules) and timed flat
     - sign-off of both levels, flat timing (5 of 8 checks fail)
     - +10.4 after the global route's repair, -74.1 on the first route; +5.1 at sign-off; flat -139.9 (top into u_bank1)
     - 0 after the global route's repair
     - +10.0 at FF, +16.1 at SS after repair; -13.8 at FF at sign-off; flat -18.1 at FF, -6.3 at SS
     - 838, as on the 3af1f0a build
     - 16,040 after the first iteration, 2,069, 1,384, 56, and 23 after the fifth
     - 363.96 um square, same placement as ``top-route-spread``
   * - ``top-spacing-fix``, ``make`` of 0e500fb from an empty build: own check of every M1 to M3 gap under 18 nm over each level's GDS (the sign-off deck drops gaps at edges of 36 nm or less), and a spacing fix after the top's ECO that removes the supply via stacks at such gaps; both levels rebuilt
     - top GDS after the spacing fix; sign-off of the top
     - +4.0 after the global route's repair; +4.7 after the ECO
     - 0 after the global route's repair
     - +10.0 at FF, +16.1 at SS after repair; -9.6 at FF after the ECO
     - –
     - 15,921 after the first iteration, 2,162, 1,373, 96, and 35 after the fifth; 8 of them (M3 to a supply pad) removed by the fix, 27 left
     - 363.96 um square, same placement as ``top-route-spread``

The other records (``bank-floorplan-check``, ``top-floorplan-bank-grid``,
``top-place-reset-pin``, ``top-place-crossbar``) explain single decisions
and carry their own figures.
