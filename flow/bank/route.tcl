# Bank partition detailed route and fill

source flow/bank/settings.tcl
source flow/common/load.tcl
source flow/common/corners.tcl

# Detailed routing takes most of this stage. The thread count stays pinned,
# so that a rerun gives the same wires.
set_thread_count 6

read_db $bank_dir/grt.odb
load_kit_corners {SS FF} $bank_macros
load_parasitics
set report_dir $bank_dir/reports

proc report_stage {stage} {
  foreach {corner side} {SS max FF min SS min} {
    set slack [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]
    utl::info FLW 141 [format "%s: worst %s slack at %s %.1f ps." $stage $side $corner $slack]
  }
}

# detailed route
# An iteration takes 14 to 19 minutes on this bank, and in run
# bank-grid-row the last ones went to the band alone, on two threads in
# effect. The stage stops after 8 iterations, so that the routed database
# is written and the rest is left to the report.
detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 2 -verbose 1 \
  -droute_end_iter 8
set drc_count [detailed_route_num_drvs]
utl::info FLW 142 "Detailed route leaves $drc_count violations."
check_antennas -report_file $report_dir/route_antennas.rpt

# fill, with decaps first
# Rows carry the implant of each Vt flavour, so every flavour needs its own
# fillers.
set fill_masters {}
foreach vt {L R SL} {
  foreach size {10 6 4 2 1} {
    lappend fill_masters DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fill_masters FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_masters
global_connect
check_placement -verbose

write_db $bank_dir/routed.odb

# timing on extracted wires
extract_routed
write_spef $bank_dir/routed.spef
foreach corner {SS FF} {
  read_spef -corner $corner $bank_dir/routed.spef
}

# The port delays take the register nearest the mean clock arrival as their
# reference, so the constraints follow the parasitics, as in sign-off.
set ::clock_tree_built 1
read_sdc $bank_sdc
set_propagated_clock [all_clocks]
report_stage "extracted"
report_checks -path_delay max -corner SS -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $report_dir/route_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > $report_dir/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_drv.rpt
