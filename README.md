# Anole-LWAFTR

Anole-LWAFTR is the lightweight 4over6 softwire lookup slice of the carrier
border ASIC, in ASAP7 at 1.0 GHz. It holds 4,096 softwire bindings and answers
one upstream and one downstream lookup every cycle. The slice has two levels:
the bank partition `lwaftr_bank`, with eight 256x128 SRAMs and placed four
times, and the top `lwaftr_top`, which holds ingress, port-set maps, hashes,
the crossbar, the prefix table, the update engine and four SRAMs of its own.

![Placed top, run top-place-bank-views](runs/images/lwaftr_top_placed.png)

The picture shows the placed top of run `top-place-bank-views`: the four banks
in their 2 x 2 cluster around the spine, the west strip with ingress and
port-set maps, and the east strip with the engine beside the two shadow
SRAMs.

**Not signed off.** The design is placed at both levels. Clock trees,
routing, GDS and the full sign-off are the next work.

## Targets and measured results

Figures come from commit 5425318 (run `bank-cts` from 6418d92) and the runs
named in `runs/`. Timing
at placement uses ideal clocks, estimated parasitics and the SRAMs'
typical-only views (with a 10% derate), so every timing figure is an
estimate.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock, setup at SS | 1.0 GHz, 30 ps uncertainty, 5% OCV | bank WNS +54.9 ps, TNS 0; top WNS +8.0 ps, TNS 0 at placement, -95.9 ps after a 10-round global route | `bank-band-pins`, `top-place-bank-views` |
| hold at FF, 8 ps uncertainty | closed | bank +9.1 ps after its first clock tree (estimate); top not measured yet | `bank-cts` |
| lookups per 1,000 cycles | at least 968 each way, 30 table operations, cost sum at least 999 | 976.9 upstream, 968.7 downstream, 31.27 operations, sum 1000.0 | testbench run `workload` (`make bench`) |
| bank access | at most 6 cycles, equal for all banks | 6 cycles (T0 to T6) by construction, and an answer exactly 11 edges after acceptance in both directions on every checked request | testbench, all runs |
| bank outline | aspect 1:1 to 1.3:1, 56% utilization | 135.864 x 176.58 um, aspect 1.2997, 55.7% | `bank-band-pins` |
| top outline | square, channels at most 10 um | 361.8 um square, 4 um between bank columns, 8 um spine | `top-place-bank-views` |
| SLVT share | at most 25% of cells per level | bank 18.8%, top 3.8% | `bank-band-pins`, `top-place-bank-views` |
| cells | about 20,000 per bank, 16,000 top, 96,000 in all | bank 11,859 placed (10,124 synthesized), top 28,715 placed (26,975 synthesized), slice 76,151 placed | `bank-band-pins`, `top-place-bank-views` |
| SRAM macros | 36 | 36: 8 per bank, 2 shadow, 2 prefix | both placed runs |
| routing layers | bank M1-M5, top signals to M7, power M8-M9 | set in both flows, not routed yet | none |
| static IR drop | 3% per rail, 1.0% bank and 2.0% top | not run yet | none |
| coverage | 90% of lines and branches | 99.5% of lines, 99.6% of branches | signoff coverage check (`make ci`) |
| mutants | 26 of 30, and 14 of 20 in control logic | top 25 of 30 (open), 19 of 20; bank passes | `make ci` |
| DRC, LVS, GDS | clean | not built yet | none |

## Status

Closed in this state of the design:

- the specification, the interface, the review table, the reference model
  and the two Murphi models of the update protocol (`make model`, both pass);
- the full RTL of both levels at `SLOTS` = 4, and the self-checking
  testbench with eight runs, all passing, with the workload figures above;
- both levels synthesized and placed at full size on their designed
  floorplans, with placed WNS at SS at or above zero and no global-route
  overflow in the bank;
- the four-state check after reset in Icarus (`make xcheck`, passes).

Open:

- Mutants of the top: 25 of 30 against 26, listed in `signoff/pending`.
  The survivors sit in the shadow's error correction and an idle chip
  enable, which no input at the ports reaches, so the shadow's correction
  logic has no test.
- Clock trees, hold repair, routing, GDS, flat timing, IR drop and the
  whole sign-off of both levels. Only the bank has a first clock-tree
  stage (`make bank-cts`, run `bank-cts`): +20.2 ps of setup at SS and
  +9.1 ps of hold at FF after repair, on estimated parasitics, with 1,134
  hold buffers. Its views for the top are still written from the placed
  database.
- The top's estimate after global route is -95.9 ps with 108 overflows
  after 10 rounds. The bank's scratch detailed route leaves 54 errors, 34
  of them at the west mouth of the band's crossing strip.
- The views of the bank were written before its clock tree, so the top's
  crossings are timed against a bank clock that is still ideal.
- The engine's worst-case add takes about 55,000 cycles when the search
  fails (derived in the engine document).
- The change that keeps each read half on its replica's bus has not had an
  outside review yet (see the review table).

Cell count and `SLOTS`: synthesis gives 10,124 cells per bank and 26,975
for the top, 67,471 for the slice against the planned 96,000.
`SLOTS` = 5 would come nearer that count, but it needs ten SRAMs per bank
and a third shadow SRAM, against the eight SRAMs per bank and 36 macros
that the statement of work sets, so `SLOTS` stays 4 and no logic is added
to reach a size. The top is larger than its estimate, mostly in the rule
sets (2,112 flops), the IPv6 delay line (1,024 flops) and the engine.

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
| `make bank-cts` | the bank's clock tree with setup and hold repair |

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
