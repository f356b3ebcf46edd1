# Timing ECO of lwaftr_top on the routed database, and the final database,
# netlist, DEF and parasitics

source [file join [file dirname [info script]] setup.tcl]
source $project_dir/flow/common/corners.tcl
source $project_dir/flow/common/eco.tcl

read_db $build_dir/routed.odb
set ::clock_tree_built 1
read_sdc $project_dir/constraints/lwaftr_top_func.sdc
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/routed.spef
}

proc report_stage {stage} {
  foreach {corner side} {ss max ff min ss min} {
    set slack [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]
    utl::info FLW 211 [format "%s: worst %s slack at %s %.1f ps." $stage $side $corner $slack]
  }
}

# Vt swaps
report_stage "routed"
set swaps [eco_vt_swaps ss 3]
utl::info FLW 214 "ECO: $swaps Vt swaps."
# hold at FF, as in the bank: cells on paths under 8 ps go one flavour
# slower where their setup slack at SS stays above 40 ps
set hold_swaps [eco_hold_vt_swaps ff 8 40 3]
utl::info FLW 215 "ECO: $hold_swaps hold Vt swaps."

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# timing on wires extracted again
extract_routed
write_spef $build_dir/final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/final.spef
}
report_stage "final"
report_checks -path_delay max -corner ss -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $reports_dir/final_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 > $reports_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/final_drv.rpt
