Top sign-off: first full run
============================

``signoff run signoff/lwaftr_top.toml --record -j 6`` on the layout of run
``top-route`` (``build/top/final.odb`` and ``final.gds``, with the bank's
layout of run ``bank-signoff`` inside), in both modes at every corner. It
took 60 minutes, the DRC deck most of it.

.. code-block:: text

   SIGNOFF FAIL lwaftr_top (not signed off): 18 passed; failed: gatesim, equiv,
   rtl, routing, power, ir, drc, lvs, slack, clocks, electrical, levels; not
   applicable: frozen, antenna, faults, record

Passed: lock, rebuilt, design, placement, size, structure, crossings,
grid, parasitics, corners, coverage, exceptions, constrained, sdc, bench,
macros, mutants and goals. The top's grid (M5 straps to M8 and M9, fed
under the bumps) is in one piece. Figures written to ``runs/signoff.csv``:
39,266 placed cells, utilization 83.97% with the banks, setup -299.8 ps and
hold -155.7 ps (both at SS), clock skew 0.382 ns, 6,692 DRC markers.

What failed, and why
--------------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - check
     - what was seen
   * - equiv, gatesim (final), power, ir
     - All six SRAM clock pins of the top differ from the synthesised
       netlist. ``flow/top/cts.tcl`` hangs each SRAM clock on the flop net
       whose arrival is nearest the flops' mean, and its walk of the tree
       went through the clock gates, so it picked gated nets: the prefix
       table's clocks came from a gate in the settle unit. Every simulation
       of the final netlist then fails, the workload among them, so neither
       power nor IR drop was measured. The walk now stops at the gates; a
       tree-only rerun of the stage (``TOP_CTS_TREE_ONLY``, scratch) hung all
       six on nets of the free tree (``clock_trunk_east`` leaves), 43.6 to
       65.7 ps from the flops' mean. The layout has not been rebuilt.
   * - equiv, rtl (macros)
     - The 16 even scan inputs of the four banks differ, since the top's
       chains drive them. ``[[inserted]]`` names only the top's scan ports;
       whether it can name a block's pins has not been tried.
   * - gatesim (synth)
     - From random starts, the bank RTL's assertion ``lookup and table
       operation on the downstream replica in one cycle`` fired at the first
       edge: the banks' reset is the top's ``core_rst_n`` register, which
       can start high. The assertion now waits until reset has been seen
       (``rtl/lwaftr_bank.sv``, outside synthesis). The simulation of
       ``test=lookup`` from seed 2, rebuilt from the run's own command with
       that change, prints ``BENCH PASS``; the other runs have not been
       repeated.
   * - rtl (registers)
     - 664 of 7,438 registers are not proved equal to the RTL: the next
       states of 5 ``u_engine.u_shadow.g_lane[*].access_tag`` bits differ, and
       659 registers have no partner. Not yet diagnosed.
   * - routing, lvs, drc
     - The 34,380 route violations of run ``top-route``, nearly all in the
       spine: 9,672 shorts in the router's check and 274 in the LVS trace
       (VDD to VSS among them), and 6,692 DRC markers in 24 rules.
   * - slack, clocks, electrical
     - Setup -299.8 ps at SS at the output ``ds_req_ready``, and 199 of
       16,524 endpoints inside; hold -155.7 ps at SS and -123.4 ps at FF on
       247 to 491 endpoints; pulse width -71 ps on four flops. Port skew
       171 ps against 50, clock slew 521.7 ps against 60 on 274 pins, 487
       pins over the data slew limit. The routed tree's skew decides most:
       the trunk's upper buffers alone take 139, 110 and 126 ps in the worst
       path of the flat timing below.
   * - levels
     - the bank's run says FAIL, and the bank's RTL changed after it (the
       assertion above).

The own checks on this run
--------------------------

``make flat-timing`` reads both levels' final netlists and parasitics from
the two sign-off runs (``build/signoff/*/layout``, ``parasitics``), four
sessions. It fails on negative slack in three of them:

.. code-block:: text

   
   func mode, setup at SS (propagated clocks; parasitics: 0 unannotated 0 partly annotated)
     crossing                   worst (ps)    failing  worst path
     top -> top                     -352.9        191  u_ingress.ds_req_ready$_DFF_P_/QN -> ds_req_ready
     top -> u_bank0                 -479.8        100  u_ingress.wr_t0_replica[0]$_DFFE_PP_/QN -> u_bank0/op_replica[0]$_DFFE_PP_/D
     u_bank0 -> top                   65.3          0  u_bank0/dn_res_valid$_SDFF_PN0_/QN -> u_merge.lk_data[49]$_DFFE_PP_/D
     u_bank0 -> u_bank0                2.2          0  u_bank0/u_dn.t3_read$_SDFF_PN0_/QN -> u_bank0/u_dn.g_slot[1].data_q[39]$_DFFE_PP_/D
     u_bank0 -> other banks        no path          0  
     top -> u_bank1                 -260.1         38  u_ingress.ds_t0_key[42]$_DFFE_PP_/QN -> u_bank1/dn_key[42]$_DFFE_PP_/D
     u_bank1 -> top                  -58.3          2  u_bank1/dn_res_hit$_DFFE_PP_/QN -> u_merge.lk_data[1]$_DFFE_PP_/D
     u_bank1 -> u_bank1                2.2          0  u_bank1/u_dn.t3_read$_SDFF_PN0_/QN -> u_bank1/u_dn.g_slot[1].data_q[39]$_DFFE_PP_/D
     u_bank1 -> other banks        no path          0  
     top -> u_bank2                 -478.8        100  u_ingress.wr_t0_replica[0]$_DFFE_PP_/QN -> u_bank2/op_replica[0]$_DFFE_PP_/D
     u_bank2 -> top                 -112.0          3  u_bank2/dn_res_valid$_SDFF_PN0_/QN -> u_merge.lk_data[1]$_DFFE_PP_/D
     u_bank2 -> u_bank2                2.2          0  u_bank2/u_dn.t3_read$_SDFF_PN0_/QN -> u_bank2/u_dn.g_slot[1].data_q[39]$_DFFE_PP_/D
     u_bank2 -> other banks        no path          0  
     top -> u_bank3                 -260.8         38  u_ingress.ds_t0_key[42]$_DFFE_PP_/QN -> u_bank3/dn_key[42]$_DFFE_PP_/D
     u_bank3 -> top                  187.4          0  u_bank3/up_res_hit$_DFFE_PP_/QN -> u_merge.us_t6_data[7]$_DFFE_PP_/D
     u_bank3 -> u_bank3                2.2          0  u_bank3/u_dn.t3_read$_SDFF_PN0_/QN -> u_bank3/u_dn.g_slot[1].data_q[39]$_DFFE_PP_/D
     u_bank3 -> other banks        no path          0  

Shift setup has 5.45 ns to spare; shift hold is the same -163.4 ps as in
the functional mode. Inside each bank, hold is the bank's own -3.7 ps.

``make targets`` passes: bank 17.68% SLVT and 56.41% utilization, top
12.54% SLVT (4,922 of 39,266 cells, after the ECO's 5,560 swaps), every
channel between partitions at most 8.00 um, and the six-stage access of
all four banks in both directions.

``make ir-sum`` fails: neither level's run measured its drop.

``make scan-flush-top`` (see the verification plan) reads 16,547 scan
flops, 418 clock gates and 16 chains that cross 32 bank chains, and
passes (``SCAN FLUSH PASS lwaftr_top``): every chain, 1,033 to 1,036 flops
long, shifts its pattern through from ``scan_in`` to ``scan_out``.
