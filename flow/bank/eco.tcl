# Bank partition timing ECO on the routed database, and the final database,
# netlist, DEF and parasitics

source flow/bank/settings.tcl
source flow/common/load.tcl
source flow/common/corners.tcl
source flow/common/eco.tcl

read_db $bank_dir/routed.odb
load_kit_corners {SS FF} $bank_macros
foreach corner {SS FF} {
  read_spef -corner $corner $bank_dir/routed.spef
}

# The port delays take the register nearest the mean clock arrival as their
# reference, so the constraints follow the parasitics, as in sign-off.
set ::clock_tree_built 1
read_sdc $bank_sdc
set_propagated_clock [all_clocks]
set report_dir $bank_dir/reports

proc report_stage {stage} {
  foreach {corner side} {SS max FF min SS min} {
    set slack [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]
    utl::info FLW 141 [format "%s: worst %s slack at %s %.1f ps." $stage $side $corner $slack]
  }
}

# Vt swaps
report_stage "routed"
set swaps [eco_vt_swaps SS 3]
utl::info FLW 144 "ECO: $swaps Vt swaps."

# The flow's hold repair reached +9.7 ps at FF on the global route, but the
# extracted wires took it to +4.2 ps on a scan hop (run bank-pin-edge). Flat
# timing reads a block's hold 4 to 6 ps worse, so the cells on the paths
# under 8 ps at either corner go one flavour slower where setup has 40 ps
# to spare.
set hold_swaps [eco_hold_vt_swaps {FF SS} 8 40 3]
utl::info FLW 146 "ECO: $hold_swaps hold Vt swaps."

write_db $bank_dir/final.odb
write_def $bank_dir/final.def
write_verilog $bank_dir/final.v

# timing on wires extracted again
extract_routed
write_spef $bank_dir/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $bank_dir/final.spef
}
report_stage "final"
report_checks -path_delay max -corner SS -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $report_dir/final_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > $report_dir/final_hold.rpt
report_checks -path_delay min -corner SS -group_path_count 10 -digits 1 > $report_dir/final_hold_ss.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_drv.rpt
