# Global route of lwaftr_top, with repair on its parasitics

source [file join [file dirname [info script]] setup.tcl]
source $project_dir/flow/common/corners.tcl

read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $project_dir/constraints/lwaftr_top_func.sdc
set_propagated_clock [all_clocks]
set_top_wire_rc
set_dont_use $top_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

proc report_stage {stage} {
  foreach {corner side} {ss max ff min ss min} {
    set slack [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]
    utl::info FLW 211 [format "%s: worst %s slack at %s %.1f ps." $stage $side $corner $slack]
  }
}

# Routing capacity
# The first global route counted every track as free, and its spine was
# clean while the detailed route left 28,495 violations there (run
# top-route). The kit's cells take part of M2 and M3 for pin access
# everywhere, and in the spine the banks' M5 pins, three tracks apart on both
# sides, take the M4 and M2 tracks that their stubs turn onto. The spine's
# horizontal layers below M6 are therefore counted at half, so its long runs
# climb to M6 over the banks.
set_global_routing_layer_adjustment M2-M7 0.15
set block [ord::get_db_block]
set spine_south [[[$block findInst u_bank2] getBBox] yMax]
set spine_north [[[$block findInst u_bank0] getBBox] yMin]
set spine_box [list [ord::dbu_to_microns [[[$block findInst u_bank0] getBBox] xMin]] [ord::dbu_to_microns $spine_south] \
  [ord::dbu_to_microns [[[$block findInst u_bank1] getBBox] xMax]] [ord::dbu_to_microns $spine_north]]
foreach layer {M2 M4} {
  set_global_routing_region_adjustment $spine_box -layer $layer -adjustment 0.5
}

# global route
# Overflow stops the stage: global_route without -allow_congestion fails.
pin_access
global_route -congestion_report_file $reports_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage "global route"

# repair on the global route's parasitics
set setup_margin 10
set hold_margin 10
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 20
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/route_congestion_repair.rpt
estimate_parasitics -global_routing
report_stage "global route after repair"
check_placement -verbose
write_db $build_dir/grt.odb

