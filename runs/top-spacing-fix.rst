Top: M3 gaps at line ends, and the spacing fix
===============================================

The top's GDS of commit 613426e broke the kit's 18 nm M3 spacing (M3.S.1)
at (325.413, 62.394), (144.569, 183.584), (334.161, 243.294) and
(334.216, 159.587) um, and the sign-off command passed it. Its deck drops
every M1, M2 and M3 spacing marker that touches an edge of 36 nm or less,
so a gap at an 18 nm line end passes, and on a die of over 36 windows of
10 um it reads a fifth of them. This run adds an own check for those gaps,
adds a stage to the top's flow that cures the kind found, and rebuilds both
levels from an empty ``build/`` with ``make``.

The changes
-----------

- ``scripts/check_spacing.py`` (``make spacing``, among ``make signoff``'s
  own checks; commit 7a5ffa7): every gap under 18 nm on M1, M2 and M3 over a
  level's whole GDS, flat, Euclidean, notches included. ``make
  owncheck-spacing`` sees it fail on an M3 line end 10 nm from a wire's
  side, on a 12 nm notch in one M2 polygon and on a missing file, and pass
  on a layout whose gaps are all 18 nm.
- The top's flow (commit 0e500fb): the timing ECO writes ``eco.odb`` and
  ``eco.def``; ``eco.gds`` is streamed from them and measured by the same
  check (``eco_spacing.txt``); ``flow/top/fix.tcl`` removes the supply via
  stack (the M3 pad, VIA23, VIA34 and the M4 to M5 via of one M2 rail to M5
  strap crossing) at each M3 gap that touches a supply pad, lists any other
  gap, and writes ``final.odb`` and ``final.def``. The rail stays tied to its
  net's straps at its other crossings. The netlist and the flow's parasitics
  are the ECO's, since the fix edits supply shapes only.

The build of 0e500fb
--------------------

``make bank-gds bank-abstract`` and ``make top-eco`` started at 23:35 on
26 December from an empty ``build/``, then ``make top-gds``. The host
showed 30 to 38% steal time, and the top's detailed route took 3 h 34 min
on 14 threads (1 h 13 min in run ``checks-hold-ss``).

- Bank: routed and streamed again; its views are byte-identical to the
  committed ones, and its GDS has no M1 to M3 gap under 18 nm.
- Top: the same placement (``COMPONENTS`` md5 8589200…) as run
  ``checks-hold-ss``, but the global route's repair ended at +4.0 ps setup
  at SS (+10.4 there), hold +10.0 ps at FF and +16.1 ps at SS. The router
  left 15,921 violations after the first iteration, then 2,162, 1,373, 96
  and 35 after the fifth (23 in run ``checks-hold-ss``). The ECO made 33
  setup and 18 hold Vt swaps: setup +4.7 ps at SS, hold -9.6 ps at FF and
  +5.7 ps at SS in the flow's own timing.

The ECO's GDS, measured (``build/top/logs/eco_spacing.log``):

.. code-block:: text

   PASS spacing/M1: no gap under 18 nm over 4168334 polygons
   PASS spacing/M2: no gap under 18 nm over 2245592 polygons
   FAIL spacing/M3: 13 gaps under 18 nm over 1911048 polygons: (14.373, 173.046) 14.0 nm; (235.288, 181.440) 15.0 nm; ...
   SPACING CHECK FAIL (1)

All 13 gaps stand between a signal wire and the M3 pad of a supply via
stack, 14.0 to 15.2 nm, mostly at the signal wire's 18 nm line end, at 8
stacks. The router had them among its 35 markers, as M3 metal spacing to
VDD or VSS. The first place of the 613426e GDS, (325.413, 62.394), is among
them; the route of this build differs from that one's, and the other three
are not. The fix (``build/top/logs/7_fix.log``):

.. code-block:: text

   [INFO FLW-0233] Spacing fix: 13 gaps in the ECO's GDS, 19710 supply pads on M3.
   [INFO FLW-0234] Spacing fix: VSS stack at (14.331, 173.053) um removed (4 shapes) for the 14.0 nm gap at (14.373, 173.046).
   [INFO FLW-0234] Spacing fix: VDD stack at (235.083, 181.423) um removed (4 shapes) for the 15.0 nm gap at (235.288, 181.440).
   [INFO FLW-0234] Spacing fix: VSS stack at (325.371, 62.353) um removed (4 shapes) for the 14.0 nm gap at (325.413, 62.394).
   [INFO FLW-0234] Spacing fix: VSS stack at (329.691, 178.453) um removed (4 shapes) for the 14.0 nm gap at (329.841, 178.446).
   [INFO FLW-0234] Spacing fix: VSS stack at (329.691, 211.393) um removed (4 shapes) for the 15.0 nm gap at (329.897, 211.410).
   [INFO FLW-0234] Spacing fix: VSS stack at (334.011, 176.293) um removed (4 shapes) for the 15.0 nm gap at (334.216, 176.293).
   [INFO FLW-0234] Spacing fix: VDD stack at (334.443, 175.483) um removed (4 shapes) for the 15.2 nm gap at (334.649, 175.515).
   [INFO FLW-0234] Spacing fix: VDD stack at (334.443, 176.023) um removed (4 shapes) for the 15.0 nm gap at (334.649, 176.040).
   [INFO FLW-0236] Spacing fix: 13 gaps at supply stacks, 8 stacks removed, 0 gaps left.

.. image:: images/lwaftr_top_spacing_eco.png
   :alt: The ECO's layout at (325.413, 62.394) um, with the VSS stack's M3 pad

.. image:: images/lwaftr_top_spacing_final.png
   :alt: The final layout at the same place, without that stack

The window from (325.0, 62.0) to (325.8, 62.8) um of ``eco.def`` and of
``final.def``, M1 to M4 and V1 to V3, drawn by ``BOX="325.0 62.0 325.8
62.8" SIZE=600 HIDE="M5 M6 M7 M8 M9 V4 V5 V6 V7 V8 Pad"
scripts/layout_picture.py``: the VSS stack's M3 pad on the rail in the
middle, and the signal line end above it, then the rail without the stack.

``make spacing`` on the final GDS of both levels:

.. code-block:: text

   PASS spacing/M1: no gap under 18 nm over 315539 polygons
   PASS spacing/M2: no gap under 18 nm over 210088 polygons
   PASS spacing/M3: no gap under 18 nm over 190604 polygons
   SPACING CHECK PASS
   PASS spacing/M1: no gap under 18 nm over 4168334 polygons
   PASS spacing/M2: no gap under 18 nm over 2245584 polygons
   PASS spacing/M3: no gap under 18 nm over 1911024 polygons
   SPACING CHECK PASS

The first four lines are the bank's, the last four the top's. The top's
check took about 17 minutes beside the sign-off run (about 4 in the flow,
alone).

The router's 27 other markers stay (``route_drc.rpt``): 26 at the spine's
east mouth (330.5 to 334.4, 174.5 to 188.0 um), among them 5 shorts on M2,
M3 and M4, and the M4 spacing at a shadow SRAM's edge (343.4, 197.1). No
repair of them was tried in this run.

Sign-off
--------

``signoff run signoff/lwaftr_top.toml --record -j 12`` on the final
database and GDS was started at 05:01. When this record was written it had
passed lock, rebuilt, design, placement, size, grid, structure, equiv,
bench, crossings, coverage, parasitics, corners, macros, gatesim and power,
and left two checks open:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 289 s
           fail slew/func/SS: 9 pins over; worst place12757/A 0.343 ns (at most 0.32), place11221/Y 0.337 ns (at most 0.32)
   OPEN  slack        30 of 36 items passed, 294 s
           fail hold/func/FF: -0.020692 ns (at least 0), cfg_in_last to u_engine.u_rx.cfg_in_ready$_DFF_P_/D; 9 of 16560 endpoints miss, by 0.07802 ns in all

Then:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 915 s
           fail drop/VDD: 2.4603 % (at most 2), 17.2 mV at u_prefix.u_ds_prefix.u_macro (319.87, 220.8)
           fail drop/VSS: 2.1729 % (at most 2), 15.2 mV at u_prefix.u_ds_prefix.u_macro (319.87, 220.8)
   FAIL  lvs          6 of 7 items passed, 982 s
           fail shorts: 2 shorts: dn_res_data[137] to net11460 to net12605 to net12607, _04753_ to clknet_0_clock_strip_east_net_regs
   PASS  rtl          7 of 7 items passed, 997 s

The two shorts are the router's short markers at the spine's east mouth;
the supply stacks that the fix removed are not among them. The drop read
9.69% and 9.47% on the 19da37f build, with its worst points inside the
banks; why it reads 2.46% here was not examined. Setup is met at +5.1 ps
(func, SS). Hold misses by 20.7 ps at FF, 10.9 ps
at TT and 10.4 ps at SS on configuration inputs into ``u_engine.u_rx``, as
on the 19da37f build (-13.8 ps there). Its drc, routing and clocks checks
were still running; their results are not in this record.

What was not done
-----------------

- The fix's effect on the static IR drop was not measured apart from the
  sign-off's ir check: 8 of the grid's rail to strap crossings lose their
  stack.
- The fix handles only gaps at supply pads. A gap between two signal wires
  would be left and listed, and ``make spacing`` would fail on it; this
  build had none.
- Flat timing, ``make scan-flush``, ``xcheck``, ``targets``, ``ir-sum``,
  ``handoff`` and ``port-budgets`` were not run on this build.
