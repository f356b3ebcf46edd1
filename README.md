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

**Not signed off.** Both levels have a GDS and a full `signoff run` in both
modes at every corner. The top's run (`top-signoff`) fails, mostly on its
first-pass layout: 34,380 route violations in the spine, setup about 300 ps
and hold about 155 ps short from the routed tree's skew, and SRAM clocks that
the clock-tree script had hung on gated nets (now fixed in the flow, not yet
rebuilt). The bank's latest run (`bank-grid-row`) has its supply grid in one
piece; it fails on 732 route violations in its south band and a 6.5 ps hold
miss. See Status.

![Routed top, run top-route](runs/images/lwaftr_top_routed.png)

![Routed bank, run bank-grid-row](runs/images/lwaftr_bank_grid_row.png)

## Targets and measured results

Figures come from commits 5425318 to fda5c98 and the runs named in
`runs/`; those of runs `top-route`, `top-signoff` and `bank-grid-row` from
commits 7469f1e to fda5c98 (the top's layout from the scripts of 917b624,
its SRAM-clock fix of 6ff9eb0 not yet built). Timing
at placement uses ideal clocks, estimated parasitics and the SRAMs'
typical-only views (with a 10% derate), so every timing figure is an
estimate.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock, setup at SS | 1.0 GHz, 30 ps uncertainty, 5% OCV | bank +4.3 ps signed off at SS; top -299.8 ps (output `ds_req_ready`, 199 internal endpoints) at SS; flat -479.8 ps (top to bank) | `bank-grid-row`, `top-signoff`, `make flat-timing` |
| hold at FF, 8 ps uncertainty | closed | bank -6.5 ps at FF on 5 endpoints; top -123.4 ps at FF, -155.7 ps at SS; flat -163.4 ps | `bank-grid-row`, `top-signoff`, `make flat-timing` |
| lookups per 1,000 cycles | at least 968 each way, 30 table operations, cost sum at least 999 | 976.9 upstream, 968.7 downstream, 31.27 operations, sum 1000.0 | testbench run `workload` (`make bench`) |
| bank access | at most 6 cycles, equal for all banks | 6 cycles (T0 to T6) by construction, and an answer exactly 11 edges after acceptance in both directions on every checked request | testbench, all runs |
| bank outline | aspect 1:1 to 1.3:1, 56% utilization | 135.864 x 176.58 um, aspect 1.2997, 56.41% routed | `bank-signoff` |
| top outline | square, channels at most 10 um | 361.8 um square; channels 4.01 and 8.00 um between banks (`make targets`) | `top-signoff` |
| SLVT share | at most 25% of cells per level | bank 17.68% (run `bank-signoff`), top 12.54% after 5,560 ECO swaps (`make targets`) | `bank-signoff`, `top-route` |
| cells | about 20,000 per bank, 16,000 top, 96,000 in all | bank 11,859 placed (10,124 synthesized), top 28,715 placed (26,975 synthesized), slice 76,151 placed | `bank-band-pins`, `top-place-bank-views` |
| SRAM macros | 36 | 36: 8 per bank, 2 shadow, 2 prefix | both placed runs |
| routing layers | bank M1-M5, top signals to M7, power M8-M9 | bank M2-M5; top signals M2-M7, no signal on M8 or M9 | `bank-grid-row`, `top-route` |
| static IR drop | 3% per rail, 1.0% bank and 2.0% top | bank 0.295% VDD, 0.260% VSS; top not measured (its workload fails on the final netlist); sum not measured (`make ir-sum` fails) | `bank-grid-row`, `top-signoff` |
| coverage | 90% of lines and branches | 99.5% of lines, 99.6% of branches over nine runs, at f7cd672 | signoff coverage check (`make ci`) |
| mutants | 26 of 30, and 14 of 20 in control logic | top 28 of 30, 19 of 20; bank 27 of 30, 19 of 20 | `make ci` |
| DRC, LVS, GDS | clean | both GDS built. Bank 70 DRC markers on 51 of 252 windows, 48 shorts, in the south band; top 6,692 DRC markers and 274 shorts, in the spine | `bank-grid-row`, `top-signoff` |

## Status

Figures in this section come from commits 7469f1e to fda5c98 and the runs
`bank-grid-row`, `bank-grt-mouth`, `top-route` and `top-signoff` in `runs/`.

Closed:

- the specification, interface, review table, reference model and Murphi
  models; the RTL of both levels and the self-checking testbench with nine
  runs;
- coverage 99.5% of lines and 99.6% of branches over the nine runs, and
  checked in `make ci`; mutants top 28 of 30 (bar 26) and 19 of 20, bank
  27 of 30 and 19 of 20;
- RTL freeze at commit e72101a. One change since, outside synthesis: the
  bank's replica-sharing assertion now waits for reset, since the top's
  gate-level simulation from random starts fired it before reset (run
  `top-signoff`);
- own checks written, each seen to fail on damaged inputs
  (`make owncheck-bad`): scan shift simulation, targets, the IR-drop sum,
  flat timing, and the four-state check (`make xcheck`);
- both levels have a GDS and a full `signoff run` in both modes at every
  corner, and the own checks have run on them: `make scan-flush-top`
  passes (16 chains of 1,033 to 1,036 flops through 32 bank chains),
  `make targets` passes, `make flat-timing` and `make ir-sum` fail (below).

Open (each has a row in `signoff/pending`):

- Bank (run `bank-grid-row`): SIGNOFF FAIL, 20 checks passed; its only
  failures beyond the pending rows are three rows that now cover nothing
  and are removed. The supply grid is in one piece since the lowest row
  runs through the crossing strip, and IR drop is 0.295%. Open: 732 route
  violations, 48 shorts and 70 DRC markers in the south band; hold -6.5 ps
  at FF on 5 endpoints; 16 pins over the slew limit. Less global-route
  capacity at the strip's mouth did not converge (run `bank-grt-mouth`);
  the band's height and the hold buffers on its input paths are next.
- Top (runs `top-route`, `top-signoff`): SIGNOFF FAIL, 18 checks passed.
  The detailed route stops after two iterations (over an hour each) with
  34,380 violations, 28,495 of them in the 8 um spine where all four banks'
  port edges meet. The clock-tree script had hung the six SRAM clocks on
  gated nets, so every final-netlist simulation fails and power and IR drop
  were not measured; the script is fixed, the layout not rebuilt. Setup
  -299.8 ps and hold -155.7 ps, mostly from the routed tree's skew
  (0.38 ns); port skew 171 ps; 487 pins over the slew limit. 664 registers
  are not proved equal to the RTL (not yet diagnosed), and the banks' scan
  inputs differ in the equivalence checks.
- Flat timing (`make flat-timing` on both runs) fails: func setup
  -479.8 ps (top to `u_bank0`), hold -163.4 ps in both modes. `make ir-sum`
  fails, since the top's drop was not measured.
- The top's run holds the bank of run `bank-signoff`; the committed bank
  views now come from run `bank-grid-row`. `make signoff` has not been run
  end to end from a clean checkout.
- The engine's worst-case add takes about 55,000 cycles; the read-half
  change has not had an outside review.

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
| `make bank-cts`, `bank-grt`, `bank-route`, `bank-eco`, `bank-gds`, `bank-abstract` | the bank's later stages |
| `make top-cts`, `top-grt`, `top-route`, `top-eco`, `top-gds` | the top's later stages |
| `make signoff` | both levels to GDS, the sign-off command at both levels and the own checks |
| `make scan-flush`, `flat-timing`, `targets`, `ir-sum` | the own checks |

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
