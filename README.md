# Anole-LWAFTR

Anole-LWAFTR is the lightweight 4over6 softwire lookup slice of the carrier
border ASIC, in ASAP7 at 1.0 GHz. It holds 4,096 softwire bindings and answers
one upstream and one downstream lookup every cycle. The slice has two levels:
the bank partition `lwaftr_bank`, with eight 256x128 SRAMs and placed four
times, and the top `lwaftr_top`, which holds ingress, port-set maps, hashes,
the crossbar, the prefix table, the update engine and four SRAMs of its own.

![Routed top, run checks-hold-ss](runs/images/lwaftr_top_holdss_routed.png)

The picture shows the routed top of run `checks-hold-ss` (`make` of
19da37f): the four banks in their 2 x 2 cluster, the 10 um spine between
the rows with its lane of repeaters, the west strip with ingress and
port-set maps, and the east strip with the merge, prefix and engine beside
the two shadow SRAMs.

**The slice is not signed off.** The bank is signed off: `signoff run
signoff/lwaftr_bank.toml` says SIGNOFF PASS on run `bank-pin-edge`, and
again on the `make` build of commit 19da37f from an empty `build/` (run
`checks-hold-ss`, 28 passed, the same figures); the `make` build of
0e500fb gives it the same views. The top is not. Its latest layout is the
`make` build of 0e500fb (run `top-spacing-fix`): the spacing fix removed
the 8 supply via stacks at which the router had left M3 gaps under 18 nm,
and `make spacing` finds no M1 to M3 gap under 18 nm in either level's
GDS. The router left 35 markers, 27 of them after the fix, 5 of those
shorts at the spine's east mouth. Its sign-off was running when this was
written: setup is met (+5.1 ps), hold misses by 20.7 ps at FF on 9
configuration-input endpoints into `u_engine.u_rx`, 9 pins are over the
slew limit, LVS finds 2 shorts at the router's short markers, the static
IR drop reads 2.46% on VDD and 2.17% on VSS against 2.0%, and drc,
routing and clocks had not yet reported. On
the 19da37f build (run `checks-hold-ss`) it said SIGNOFF FAIL with 24
passed: the DRC deck failed two rules at router markers, and the static
IR drop (9.69% against 2.0%) and clock slew on 14 pins were open. Flat
timing across both levels, last run on that build, fails 5 of its 8
checks, the worst -139.9 ps of setup from the top into the banks on one
unbuffered net. See Status.

![Routed bank, run bank-pin-edge](runs/images/lwaftr_bank_pin_edge.png)

## Targets and measured results

Figures of the bank come from run `bank-pin-edge` (flow of commit e21bea1,
views committed in 76a1b68, sign-off recorded in 7f8caea; the `make` build
of 19da37f in run `checks-hold-ss` gives the same views and figures), those
of the top's placement and tree from run `top-crossbar-m6` (flow of commits
d9e4745 to 9f2a2d7), and those of the top's current layout, its sign-off,
flat timing and the IR sum from run `checks-hold-ss` (`make` of commit
19da37f, sign-off recorded in `runs/signoff.csv`). Timing before detailed
routing uses estimated parasitics and the SRAMs' typical-only views (with a
10% derate), so it is an estimate.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock, setup at SS | 1.0 GHz, 30 ps uncertainty, 5% OCV | bank +8.0 ps signed off; top +5.1 ps at sign-off | `bank-pin-edge`, `checks-hold-ss` |
| hold at SS and FF, 8 ps uncertainty | closed | bank +10.9 ps signed off; top -13.8 ps at FF on 6 endpoints and -1.3 ps at TT on 2 at sign-off | `bank-pin-edge`, `checks-hold-ss` |
| flat timing | setup and hold closed in both modes at SS and FF, all four banks | fails 5 of 8 checks: setup -139.9 ps at SS (top into `u_bank1`), hold -6.3 ps at SS and -18.1 ps at FF (configuration inputs inside the top); every bank crossing keeps its hold | `checks-hold-ss` |
| lookups per 1,000 cycles | at least 968 each way, 30 table operations, cost sum at least 999 | 976.9 upstream, 968.7 downstream, 31.27 operations, sum 1000.0 | testbench run `workload` (`make bench`) |
| bank access | at most 6 cycles, equal for all banks | 6 cycles (T0 to T6) by construction, and an answer exactly 11 edges after acceptance in both directions on every checked request | testbench, all runs |
| bank outline | aspect 1:1 to 1.3:1, 56% utilization, at most 24,200 um2 | 135.864 x 176.58 um (23,991 um2), aspect 1.2997 | `bank-pin-edge` |
| top outline | square, channels at most 10 um, at most 133,000 um2 | 363.96 um square (132,467 um2); spine 10 um, column gap 4 um | `top-crossbar-m6` |
| clock tree | clock slew 60 ps, port skew 50 ps | bank: the clocks check passes, insertion 243.8 to 294.8 ps at SS and 143.8 to 192.1 ps at FF; top: bank clock pins 214.2 to 216.5 ps at SS, top flops 407.4 to 517.6 ps at SS after the tree (estimate) | `bank-pin-edge`, `top-crossbar-m6` |
| SLVT share | at most 25% of cells per level | bank 10.7% (6,238 of 58,101 cell instances in the final netlist of run `bank-pin-edge`, fillers and taps included); top 3.0% after the tree | `bank-pin-edge`, `top-crossbar-m6` |
| cells | about 20,000 per bank, 16,000 top, 96,000 in all | bank 10,124 synthesized, top 29,858 placed and 36,289 after the tree | `bank-pin-edge`, `top-crossbar-m6` |
| SRAM macros | 36 | 36: 8 per bank, 2 shadow, 2 prefix | both placed runs |
| routing layers | bank M1-M5, top signals to M7, power M8-M9 | bank M2-M5; top signals M2-M7, no signal on M8 or M9 | `bank-pin-edge`, `top-route` |
| static IR drop | 3% per rail, 1.0% bank and 2.0% top | bank 0.567% (signed off); top 2.46% on VDD and 2.17% on VSS on the 0e500fb build (fails; 9.69% and 9.47% on the 19da37f build, cause of the change not examined); sum 10.25% and 9.95% on the 19da37f build (fails) | `bank-pin-edge`, `top-spacing-fix`, `checks-hold-ss` |
| power | | bank 69.4 mW, top 318.6 mW, both from the workload | `bank-pin-edge`, `checks-hold-ss` |
| coverage | 90% of lines and branches | 99.5% of lines, 99.6% of branches over nine runs | signoff coverage check (`make ci`) |
| mutants | 26 of 30, and 14 of 20 in control logic | top 28 of 30, 19 of 20; bank 27 of 30, 19 of 20 | `make ci` |
| DRC, LVS, GDS | clean | bank: signed off, and no M1 to M3 gap under 18 nm (`make spacing`); top (`make` of 0e500fb): no M1 to M3 gap under 18 nm after the spacing fix removed 8 supply via stacks, 27 router markers left at the spine's east mouth (5 shorts) and a shadow SRAM's edge, sign-off of that build running when recorded | `bank-pin-edge`, `top-spacing-fix` |

## Status

Closed:

- the specification, interface, review table (R3-1 included, covered by
  `make owncheck-pacing`, run `logic-read-swap`), reference model and
  Murphi models; the RTL of both levels and the self-checking testbench
  with nine runs;
- coverage 99.5% of lines and 99.6% of branches over the nine runs, and
  checked in `make ci`; mutants top 28 of 30 (bar 26) and 19 of 20, bank
  27 of 30 and 19 of 20;
- RTL freeze at commit e72101a. Changes since, both outside synthesis: the
  bank's replica-sharing assertion waits for reset, and the merge asserts
  that the held swap does not change while a READ is between T0 and T6;
- the top's synthesis keeps the RTL's state encodings and register names
  (`synth -nofsm -nordff`): the rtl check then proves every register and
  macro input of the placed netlist (run `logic-synth-rtl`), and the banks'
  scan inputs that the top's chains drive are held in `[[inserted]]` (run
  `logic-bank-scan`);
- the bank partition, signed off: `signoff run signoff/lwaftr_bank.toml`
  says SIGNOFF PASS, 29 passed (run `bank-pin-edge`). Its clock tree, scan
  order and input ports came first (runs `bank-clock-trunks`,
  `bank-port-delay`: 166 hold buffers instead of 824, insertion 281 ps at
  SS instead of 414, the south band routed clean), then rows kept 3.5 um
  from the SRAM pin edges, which cured the last router markers, and hold
  repaired to 12 ps at global route;
- the hand-off views target `make handoff` and the port-budget reports
  `make port-budgets` (run `handoff-views`, on the layouts of runs
  `top-signoff` and `bank-signoff`);
- own checks written, each seen to fail on damaged inputs
  (`make owncheck-bad`, `make handoff-bad`). `make spacing` measures every
  gap under 18 nm on M1 to M3 over both levels' whole GDS, which the
  sign-off deck does not all read (a `tool:` row in `signoff/pending`); the
  top's flow runs it on its ECO's GDS and removes the supply via stacks at
  the gaps it finds, and on the `make` build of 0e500fb both final GDS
  pass it (run `top-spacing-fix`). Flat timing times setup and
  hold in every mode at SS and FF, the hold ECO of both levels looks at SS
  as well as FF, and CI's bank check runs `check_power_grid` on both
  supplies of the placed bank (run `checks-hold-ss`).

Open (each has a row in `signoff/pending`, with its best figure and
cause):

- The top's layout. The path to the current floorplan is in the run
  records (`runs/index.rst`): the crossbar's trunks on M6 over the banks
  and a lane of repeaters in the spine (`top-crossbar-m6`,
  `top-spine-lane`), the clock tree held in place at the global route
  (`top-grt-clock`), the east mouth spread out (`top-route-spread`) and
  the lane's straps thinned (`top-lane-straps`). The `make` build of
  0e500fb (run `top-spacing-fix`) ends its global route at +4.0 ps setup
  at SS and +10.0 ps hold at FF, and its detailed route with 35 markers
  after five iterations (3 h 34 min on 14 threads on a host with 30 to
  38% steal time). The spacing fix removes the supply stacks at the 8 of
  them that are M3 gaps to a supply pad; 26 of the other 27, among them 5
  shorts, stand at the spine's east mouth. The same scripts left 23
  markers on the 19da37f build and 6 on the 3af1f0a build.
- The top's sign-off (run `checks-hold-ss`): two DRC rules at router
  markers; the static IR drop, 9.69% on VDD and 9.47% on VSS against
  2.0%, not yet looked into; hold -13.8 ps at FF on 6 configuration
  inputs, and clock slew on 14 pins, both from one clock leaf net of
  `u_engine.u_rx` that spans 145 um; 13 pins over the slew limit.
- Flat timing (run `checks-hold-ss`): setup -139.9 ps from the top into
  the banks on `dn_req_key[36]`, whose net the top's repairs never split
  because the banks' timing views set no slew limit on their pins, -3.9 ps
  from `u_bank2` to the top, and the top's own configuration-input hold
  misses. `make ir-sum`: 10.25% on VDD and 9.95% on VSS against 3%.
- `make owncheck-bad` stops at its scan case `si_swap` on the bank of run
  `checks-hold-ss`. Swapping the SI nets of the first and last scan flops
  by name now makes chains 3 and 4 cross (`scan_in[3] reaches
  scan_out[4]`), so the scan check fails the damaged netlist, but not with
  the message the case expects (flops on no chain). Every other case passes.
- `make signoff` has not run end to end from a clean checkout in one
  command. Its steps ran one by one from an empty `build/` in run
  `checks-hold-ss`: both levels to GDS in about 2 h 20 min, the two
  sign-offs, flat timing, the IR sum, `make scan-flush`, `xcheck` and
  `targets` (all three pass). `make handoff` and `port-budgets` have not
  run on these layouts.
- The engine's worst-case add takes about 55,000 cycles.

Cell count and `SLOTS`: synthesis gives 10,124 cells per bank and about
29,000 for the top, about 70,000 for the slice against the planned 96,000.
`SLOTS` = 5 would come nearer that count, but it needs ten SRAMs per bank
and a third shadow SRAM, against the eight SRAMs per bank and 36 macros
that the statement of work sets, so `SLOTS` stays 4 and no logic is added
to reach a size.

## Building

The repository builds from its own checkout with the installed tools:
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout with its Python module, and the
installed `signoff` command, which is the project's sign-off. `make model`
also needs Debian's `rumur`.

| command | what it does |
| --- | --- |
| `make ci` | the test command: design, bench, coverage and mutant checks, the bank's flow through placement with its floorplan check, the top's synthesis, and early sign-off of both levels |
| `make lint` | Verilator lint of the RTL |
| `make bench` | design and bench checks of both levels |
| `make model` | the Murphi models of the update protocol (outside CI) |
| `make xcheck` | the four-state simulation after reset in Icarus (outside CI) |
| `make bank-place`, `make top-place` | each level's flow up to its placed database |
| `make bank-cts`, `bank-grt`, `bank-route`, `bank-eco`, `bank-gds`, `bank-abstract` | the bank's later stages |
| `make top-cts`, `top-grt`, `top-route`, `top-eco`, `top-gds` | the top's later stages |
| `make signoff` | both levels to GDS, the sign-off command at both levels and the own checks |
| `make scan-flush`, `flat-timing`, `targets`, `ir-sum`, `spacing` | the own checks (`spacing`: the 18 nm gaps of M1 to M3 over both levels' whole GDS, which the sign-off deck does not all read) |
| `make owncheck-pacing` | the merge's read-swap assertion, seen to fire on a shortened pacing |
| `make handoff` | the hand-off views of both levels under `build/handoff/`, read back by the tools that use them |
| `make port-budgets` | the port-budget and crossing reports under `reports/` |

`build/` holds every result and is rebuilt from committed files. Each stage
reruns when the content of its inputs changes.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking, power and
  budgets
- `doc/interface.rst`: what the ports and registers show, to verify from
- `doc/engine.rst`, `doc/protocol.rst`: the update engine and its models
- `doc/floorplan_bank.rst`, `doc/floorplan_top.rst`: the floorplans
- `doc/verification.rst`: the test plan
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: notes for chip integration
- `runs/`: the run table and a record of each run that decided something
