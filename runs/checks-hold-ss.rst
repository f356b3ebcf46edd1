Checks: hold at SS, and the placed bank's supply
================================================

Two of the project's checks were weaker than the specification. Flat timing
tied each corner to one check, setup in its SS sessions and hold in its FF
sessions, so hold at SS and setup at FF were never timed across the levels.
The flow's hold ECO at both levels looked at FF only. And CI's flow to
placement could not fail on an unconnected supply, since nothing ran
``check_power_grid`` on the placed bank. This run mends both, rebuilds both
levels from an empty ``build/`` with ``make``, signs them off again and runs
flat timing on the result.

The changes
-----------

- ``scripts/flat_timing.tcl`` (commit eda3967): every session, func and
  shift at SS and FF, times setup and hold over the same 17 crossings and
  writes both into its section. The summary checks both and fails on
  either, over eight checks.
- ``flow/common/eco.tcl`` and both levels' ``eco.tcl`` (eda3967, 19da37f):
  the hold Vt swaps take the endpoints under 8 ps at FF and at SS. The
  final reports add hold at SS (``final_hold_ss.rpt``).
- The tree and global-route repairs already read both corners. Their
  comments said that hold was judged at FF and are corrected. A trial on
  the bank's global-route database (scratch script) ran ``repair_timing
  -hold -hold_margin 30`` with the corners defined in either order. Both
  times it found the same 2,668 endpoints and left FF at +30.0 ps and SS
  at +54.5 or +57.4 ps, so it does not follow one corner.
- ``scripts/check_floorplan.tcl`` (``make bank-check``, part of ``make
  ci-flow``): ``check_power_grid`` on VDD and on VSS of the placed bank,
  each a failing item.

Each new check was seen to fail once (``make owncheck-flat owncheck-grid``):

.. code-block:: text

   build/owncheck/flat_good.log:FLAT TIMING PASS
   build/owncheck/flat_hold_ss.log:func  SS hold  worst     -3.0 ps,      4 failing endpoints, worst crossing top -> u_bank0
   build/owncheck/flat_hold_ss.log:FLAT TIMING FAIL: negative slack in 1 of 8 checks
   owncheck: 5 vias removed from the VDD rail at y 88551
   build/owncheck/grid_cut.log:FAIL supply/VDD: check_power_grid stopped: PSM-0069
   build/owncheck/grid_cut.log:PASS supply/VSS: all shapes and pins connected
   build/owncheck/grid_cut.log:FLOORPLAN CHECK FAIL (1)

In ``flat_hold_ss`` only the func session's hold at SS is negative. In
``grid_cut`` one row's VDD rail has lost its five M2 to M3 vias to the
straps. On the placed bank of this build both supplies pass.

Bank (``make bank-gds bank-abstract`` of 19da37f)
-------------------------------------------------

The first build of eda3967 crashed in its ECO (``PathExpanded::expand``,
signal 11). The FF path ends had been collected, then the SS search freed
them before they were read. Commit 19da37f reads each corner's ends at
once, and the rebuilt ECO gives:

.. code-block:: text

   [INFO FLW-0141] routed: worst min slack at FF 4.2 ps.
   [INFO FLW-0141] routed: worst min slack at SS 9.4 ps.
   [INFO FLW-0152] Hold ECO round 1: 4 endpoints under 8 ps, 4 swaps.
   [INFO FLW-0141] final: worst max slack at SS 8.0 ps.
   [INFO FLW-0141] final: worst min slack at FF 10.9 ps.
   [INFO FLW-0141] final: worst min slack at SS 27.1 ps.

No SS endpoint is under 8 ps, so the swaps are those of run
``bank-pin-edge``. The rebuilt LEF and the three Liberty views are
byte-identical to the committed ones. ``signoff run
signoff/lwaftr_bank.toml --record -j 8`` says SIGNOFF PASS with 28 passed,
the figures in ``runs/signoff.csv`` unchanged.

Top (``make top-grt``, then ``make top-gds`` of 19da37f)
--------------------------------------------------------

The placement is that of the earlier builds (``COMPONENTS`` md5
8589200…). The first global route gives the same -74.1 ps setup as the
3af1f0a build, but the repairs end elsewhere (+10.4 ps setup against +0.1
ps). Why the two runs of the same scripts part there was not looked into.

.. list-table::
   :header-rows: 1

   * - figure
     - ``make`` of 3af1f0a (run ``top-lane-straps``)
     - ``make`` of 19da37f
   * - global route after repair: setup at SS, hold at FF / SS
     - +0.1, +10.0 / +16.1 ps
     - +10.4, +10.0 / +16.1 ps
   * - detailed-route violations after each iteration
     - 15,534, 2,117, 1,319, 39, 6
     - 16,040, 2,069, 1,384, 56, 23
   * - detailed route, 14 threads
     - 1 h 57 min, beside other runs
     - 1 h 13 min
   * - extracted: setup at SS, hold at FF / SS
     - -66.8, -4.2 ps / –
     - -66.8, -8.5 / +5.5 ps
   * - ECO swaps: setup, hold
     - 75, 13
     - 61, 19
   * - after the ECO, the flow's own timing: setup, hold at FF / SS
     - -15.1, +3.1 ps / –
     - +0.1, -1.1 / +14.9 ps
   * - sign-off: setup, hold
     - +5.6 ps, -12.2 ps at FF on 7 endpoints
     - +5.1 ps, -13.8 ps at FF on 6, -1.3 ps at TT on 2
   * - sign-off: clock slew, port skew, slew pins
     - 156.9 ps on 14 pins, 50.8 ps, 5
     - 160.6 ps on 14 pins, passes, 13 (worst 354.1 ps)
   * - sign-off: DRC deck
     - passes
     - M4.S.2 and M5.S.1 at two router markers

Of the 23 router markers, 13 stand at the spine's east mouth (332.3,
187.7 um), 4 end-of-line markers on M2 in the lane (235.0, 180.7 um), 1 M5
spacing beside a VDD strap in the spine (183.5, 186.7 um), 4 M3 spacings to
VSS in the strips, and the M4 spacing at the shadow SRAM's edge that the
3af1f0a build also had. The deck's two new rules lie on the first and the
third of these.

.. image:: images/lwaftr_top_holdss_routed.png
   :alt: Routed top of the make build of 19da37f

The routed top (``final.def``), drawn by ``scripts/layout_picture.py``.

.. image:: images/lwaftr_top_holdss_drc.png
   :alt: The 23 router markers over the placement

The 23 markers of ``route_drc.rpt`` in red over the placement, drawn by
``scripts/congestion_map.py``.

``signoff run signoff/lwaftr_top.toml --record -j 12`` took 22 min:

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 1347 s
   SIGNOFF FAIL lwaftr_top (not signed off): 24 passed; failed: drc; open: routing, ir, slack, clocks, electrical; not applicable: frozen, antenna, faults, record

The hold misses at the top's sign-off are all on configuration inputs into
``u_engine.u_rx``. Their capture clock comes from one BUFx8 whose leaf net
reaches 11 leaf buffers, 5 gate copies and 5 flops spread over 145 um, so
it arrives late and slow there (162.6 ps of slew at ``cfg_in_ready`` on the
tree's estimate). The same net gives the 14 clock-slew pins. The flow's
own timing after the ECO has the worst of these paths (``cfg_in_last`` to
``cfg_in_ready``) at -1.1 ps at FF after the ECO's three rounds of hold swaps,
and sign-off reads it 12.7 ps worse.

Flat timing
-----------

``make flat-timing`` read the sign-off netlists and parasitics of both
levels (each session about a minute):

.. code-block:: text

   func  SS setup worst   -139.9 ps,     17 failing endpoints, worst crossing top -> u_bank1
   func  SS hold  worst     -6.3 ps,      3 failing endpoints, worst crossing top -> top
   func  FF setup worst    131.8 ps,      0 failing endpoints, worst crossing top -> top
   func  FF hold  worst    -18.1 ps,      8 failing endpoints, worst crossing top -> top
   shift SS setup worst   5577.0 ps,      0 failing endpoints, worst crossing top -> top
   shift SS hold  worst     -6.3 ps,      3 failing endpoints, worst crossing top -> top
   shift FF setup worst   5775.4 ps,      0 failing endpoints, worst crossing top -> top
   shift FF hold  worst    -18.1 ps,      8 failing endpoints, worst crossing top -> top
   FLAT TIMING FAIL: negative slack in 5 of 8 checks

Hold at SS, which the old script never timed, misses by 6.3 ps on three
configuration inputs inside the top (``cfg_in_data[50]`` to
``u_engine.u_rx.packet_beat1[50]``). The top's own sign-off passes hold at
SS. Flat timing takes the port budgets from the mean clock arrival over
every register, the banks' included, so its input delays differ by a few
picoseconds. Every crossing into or out of a bank keeps at least +10.9 ps
of hold in every session.

Setup at SS misses from the top into all four banks on one bit. The worst
path is ``u_ingress.ds_t0_key[36]`` to ``u_bank1/dn_key[36]`` (slew and cap
from a probe of the same session):

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        4   79.4   24.5   36.7  693.3 v place11276/Y (BUFx5_ASAP7_75t_L)
                 1198.1  398.9 1092.2 v u_bank1/input1951/A (HB4xp67_ASAP7_75t_R)
        1    1.9  106.7  489.5 1581.7 v u_bank1/input1951/Y (HB4xp67_ASAP7_75t_R)
                              -139.9   slack (VIOLATED)

The net from ``place11276`` to ``dn_req_key[36]`` of the four banks holds
72 fF and 10.4 kOhm of wire. The banks' timing views give each input check
as a single figure, with no slew limit on the pin. So the top's repairs
never split the net, and the top's own timing passes the path. Flat timing
sees the 1.2 ns slew and the bank's input buffer slowing behind it. The
other setup miss, -3.9 ps from ``u_bank2`` to the top on 11 endpoints, was
not examined.

``make ir-sum`` on the two sign-offs gives 10.25% on VDD and 9.95% on VSS
against 3%. Nearly all of that is the top's own drop.

Tried and stopped: a slew limit for the top's repairs
-----------------------------------------------------

A scratch copy of the build (``build/top-slew``, from the same tree) ran the
global route again with ``set_max_transition 320 [current_design]`` before
the electrical repair, so that pins whose view sets no limit, the bank
pins among them, get the kit's. OpenSTA takes no instance pins for this
command (``STA-0100 unsupported object type Pin``), hence the design-wide
form. The first electrical repair then found 456 slew violations against
375 and put 854 buffers on 450 nets against 319 on 267. Legalization moved
694 cells off the bank cluster (560 into the lane, 134 to the strips)
against 237, and 150 pins stayed over the limit against 8. Each repeater
also re-routes its net at once, and the stage had run 47 minutes, most of
them in this repair, when it was stopped before the second pass. The
change was not kept. The limit belongs in the banks' timing views, where
``write_timing_model`` writes none, and the 134 cells sent to the strips
say that the lane is too full for that many more repeaters as it stands.

Own checks
----------

On these layouts ``make scan-flush``, ``xcheck`` and ``targets`` pass.
``make owncheck-bad`` stops at the scan case ``si_swap``, which swaps the
SI nets of the first and last scan flops by name. On this bank that makes
two chains cross instead of leaving flops off every chain:

.. code-block:: text

   error: scan_in[3] reaches scan_out[4]
   error: scan_in[4] reaches scan_out[3]
   SCAN FLUSH FAIL lwaftr_bank

The scan check fails the damaged netlist, but the case greps for ``scan
flops are on no chain`` and so fails. It stays in as it is, a listed miss.
Every other case, the new flat and grid cases among them, passes (``make
-k`` of the remaining owncheck targets).

What follows
------------

Every miss above stands in ``signoff/pending`` with its figure and cause.
Not done here: the top's IR drop, the u_rx clock leaf net, a slew limit in
the banks' timing views, and the router markers. ``make
handoff`` and ``make port-budgets`` were not run on these layouts.
