# Global route of lwaftr_top, with repair on its parasitics

source [file join [file dirname [info script]] setup.tcl]
source $project_dir/flow/common/corners.tcl
source $project_dir/flow/top/clock_balance.tcl

read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $project_dir/constraints/lwaftr_top_func.sdc
set_propagated_clock [all_clocks]
set_top_wire_rc
set_dont_use $top_dont_use
# The clock's trunk and branch nets (not its leaves) stay on M6 and M7: on
# M4 to M7 the route laid the trunk on the low metals, and 7,825 flop clock
# pins arrived after 600 ps at SS against at most 517.6 ps after the tree
# (run top-crossbar-m6).
set_routing_layers -signal M2-M7 -clock M6-M7

proc report_stage {stage} {
  foreach {corner side} {ss max ff min ss min} {
    set slack [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]
    utl::info FLW 211 [format "%s: worst %s slack at %s %.1f ps." $stage $side $corner $slack]
  }
}

# Clock tree cells stay where the tree put them
# The legalization in each incremental route below moved the trunk's
# buffers in the lane by about 1 um to make room for the repair's buffers.
# Their nets were then routed anew through the congested spine, around the
# crossbar's M6 trunks: the net to the east strip's buffer ran about 400 um
# for 140 um of span, and after the electrical repair the east bank column's
# clock came 91 ps later at SS than the west's (run top-grt-clock). Every
# buffer and gate of the tree is therefore held in place, so that the
# legalizer works round it and the incremental routes keep its nets.
proc hold_clock_tree {} {
  set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
  set cells [clock_tree_cells $clock_net]
  foreach inst $cells {
    $inst setPlacementStatus FIRM
  }
  return [llength $cells]
}
utl::info FLW 218 "[hold_clock_tree] clock tree cells held in place."

# Routing capacity
# The first global route counted every track as free, and its spine was
# clean while the detailed route left 28,495 violations there (run
# top-route). The kit's cells take part of M2 and M3 for pin access
# everywhere, and beside the spine's lane the banks' M5 pins, three tracks
# apart on both sides, take the M4 and M2 tracks that their stubs turn onto.
# Those two bands are therefore counted at half on M2 and M4, so the long
# runs climb to M6 over the banks. The lane itself keeps the usual
# capacity: counted at half there too, its cells' own nets detoured and
# setup read -920.6 ps against -64.7 ps without the spine's adjustment
# (run top-spine-lane).
set_global_routing_layer_adjustment M2-M5 0.15
# M6 and M7 carry the crossbar over the banks. The router already halves M6
# over every bank, since the banks' M5 obstruction makes M6 a transition
# layer to it (its fat via), and the kit's 0.15 on top of that left 3 of the
# 8 tracks a gcell: the crossbar's trunks then overflowed by the thousand over
# the banks. Without the extra 0.15 on M6 and M7 the same placement routed
# with 3,625 overflows after four rounds instead of 23,849 (run
# top-crossbar-m6).
set_global_routing_layer_adjustment M6-M7 0
set block [ord::get_db_block]
set spine_south [ord::dbu_to_microns [[[$block findInst u_bank2] getBBox] yMax]]
set spine_north [ord::dbu_to_microns [[[$block findInst u_bank0] getBBox] yMin]]
set spine_west [ord::dbu_to_microns [[[$block findInst u_bank0] getBBox] xMin]]
set spine_east [ord::dbu_to_microns [[[$block findInst u_bank1] getBBox] xMax]]
lassign [spine_lane] lane_left lane_right lane_bottom lane_top
foreach band [list [list $spine_south [ord::dbu_to_microns $lane_bottom]] \
    [list [ord::dbu_to_microns $lane_top] $spine_north]] {
  lassign $band bottom top
  foreach layer {M2 M4} {
    set_global_routing_region_adjustment [list $spine_west $bottom $spine_east $top] -layer $layer -adjustment 0.5
  }
}

# global route
# Rip-up rounds trade overflow for detours of the critical nets: on the same
# tree, twenty rounds left 21 overflows at -747.8 ps, and with the clock on
# M6 and M7, the critical tenth of the nets routed first and resistance-aware
# layer assignment, twenty rounds left 154 at -321.8 ps and eight rounds
# 1,601 at -42.7 ps (run top-crossbar-m6). Eight rounds are run. Of what is
# left, a quarter lies over the banks, where the router counts half of M6's
# tracks (see above), and the rest along the lane; the detailed router takes
# it from there.
pin_access
set rounds [expr {[info exists ::env(TOP_GRT_ROUNDS)] ? $::env(TOP_GRT_ROUNDS) : 8}]
global_route -congestion_iterations $rounds -critical_nets_percentage 10 -resistance_aware -allow_congestion \
  -congestion_report_file $reports_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage "global route"

# The incremental routes take every setting anew: without them the one after
# repair ran the default fifty rip-up rounds without resistance-aware layers
# over the whole congested route, and had not finished after 50 minutes (run
# top-crossbar-m6). Each gets the first route's settings and few rounds, so
# that it routes the repaired nets and leaves the rest of the route as it is;
# two rounds and five gave the same route (run top-grt-repair).
# TOP_GRT_INC_ROUNDS overrides the count for a scratch run.
set inc_rounds [expr {[info exists ::env(TOP_GRT_INC_ROUNDS)] ? $::env(TOP_GRT_INC_ROUNDS) : 2}]
# The estimator keeps a list of nets changed since its last estimate, and
# the resizer stops on a list that is not empty (EST-0104). An estimate on
# the global route does not empty it; one from placement does, and the
# global route's estimate then replaces every net's parasitics. Without the
# placement estimate the make build of 60b1482 stopped at the second hold
# repair after the first had sized four hold cells down (run
# top-lane-straps); the build of 4ce29a6, with one, had passed.
proc route_repaired {report} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_iterations $::inc_rounds -critical_nets_percentage 10 \
    -resistance_aware -allow_congestion -congestion_report_file $report
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}

# Clock branches on the global route
# The tree balances its four branches on placement estimates, and a trunk
# net that the route lays round the crossbar's M6 trunks comes later than
# estimated: a detour is wire, about as slow at FF as at SS, so it skews the
# hold checks at FF as much as the setup checks at SS. Each branch's mean
# flop clock is reported after the first route and after each repair, so
# that such a skew shows. Delay buffers ahead of the early branches, as the
# tree adds them, were tried here and are not used: on the routed trunk each
# came out 36 to 40 ps instead of 25 ps, and the timing estimate failed
# after them (EST-0104; run top-grt-clock).
foreach side {west east} {
  set strip_net($side) [[[$block findInst clock_strip_$side] findITerm Y] getNet]
}
set insertion [view_insertion_delay $bank_views/lwaftr_bank_SS.lib]
set insertion_ff [view_insertion_delay $bank_views/lwaftr_bank_FF.lib]
proc report_branches {stage} {
  set late [branch_arrivals -global_routing max]
  set early [branch_arrivals -global_routing min]
  dict for {branch arrival} $late {
    utl::info FLW 216 [format "%s: %s flops at %.1f ps at SS, %.1f ps at FF." \
      $stage $branch $arrival [dict get $early $branch]]
  }
}
report_branches "global route"

# repair on the global route's parasitics
set setup_margin 10
set hold_margin 10
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
# Hold cells sized down
# The hold repair takes the largest hold cell wherever it fits the setup
# margin by its own estimate, which leaves out the slow edge that the cell
# gives its load. On configuration inputs it put HB4 cells (81 ps at FF)
# where about 14 ps were missing; at SS each then took 197 ps with a 249 ps edge
# into a long wire, and six of them set the worst setup slack, -22.5 ps,
# while their hold slack at FF was 83 ps (run top-route-full). Each hold
# cell whose output misses the setup margin therefore takes the first of a
# plain buffer and the smaller hold cells of its flavour that keeps its hold
# slack at the margin (scan enable released, as for the repair) and gains
# setup. On that global route the six went to HB1 or BUFx2, and setup came
# to +1.3 ps with hold +10.0 ps at FF.
# replace_cell drops the estimated wires of the nets that it touches, so a
# trial read without them: on the global route of run top-route-mouth an HB4
# at -53.2 ps setup read +146.0 ps setup and 7.9 ps hold at FF as BUFx2, and
# was kept, where with its wires estimated again it reads +80.0 ps and
# 35.1 ps. Each trial and each restore is therefore estimated again.
proc trim_hold_cells {setup_margin hold_margin} {
  set trimmed 0
  set estimates 0
  foreach cell [get_cells -quiet -filter "ref_name =~ HB*xp67_ASAP7_75t_*"] {
    set out [get_pins -of_objects $cell -filter "direction == output"]
    set setup [get_property $out slack_max]
    if {$setup >= $setup_margin} {
      continue
    }
    set master [get_property $cell ref_name]
    if {![regexp {^HB(\d)xp67_ASAP7_75t_(\w+)$} $master -> size vt]} {
      continue
    }
    set candidates [list BUFx2_ASAP7_75t_$vt]
    for {set smaller 1} {$smaller < $size} {incr smaller} {
      lappend candidates HB${smaller}xp67_ASAP7_75t_$vt
    }
    set kept 1
    foreach candidate $candidates {
      replace_cell $cell [lindex [get_lib_cells */$candidate] 0]
      estimate_parasitics -global_routing
      incr estimates
      if {[get_property $out slack_min] >= $hold_margin && [get_property $out slack_max] > $setup} {
        set kept 0
        incr trimmed
        break
      }
    }
    if {$kept} {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      estimate_parasitics -global_routing
      incr estimates
    }
  }
  utl::info FLW 234 "$estimates parasitic estimates for the hold-cell trim."
  return $trimmed
}

proc repair_hold {} {
  unset_case_analysis [get_ports scan_en]
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $::hold_margin -setup_margin $::setup_margin -max_buffer_percent 20
  set_dont_use $::hold_cells
  utl::info FLW 219 "[trim_hold_cells $::setup_margin $::hold_margin] hold cells sized down for setup."
  set_case_analysis 0 [get_ports scan_en]
}

# Slew and load. The resizer reroutes each net it changes with the router's
# last settings: with the eight rounds of the first route it had not
# finished its first pass after 30 minutes (run top-crossbar-m6); with one
# round it took 7 minutes and brought the worst slew from 666.7 ps to
# 370.0 ps, and 285 pins over the limit to 84 (run top-grt-repair). The
# margin aims below the limit, since the router's rounds lengthen some of the
# nets again. The scan enable is released, as at placement.
grt::set_congestion_iterations 1
# The electrical repair's wire buffers on the nets between the banks and
# the strips belong in the lane, but at half a bin the lane was full from
# x 87 to 263 um, and its second pass sent 22 of 51 buffers to a strip's
# edge, where they split nothing: 14 pins stayed over the slew limit, the
# worst 463.9 ps at the far end of a 174 um net from a bank output buffer
# (make build of 643b965, run top-route-spread). With the lane filled to
# 0.65 of a bin here, 222 of 234 buffers went into the lane, 2 pins stayed
# over the limit (worst 334.7 ps), and setup ended at +10.5 ps at SS
# instead of +11.5 ps, hold unchanged (scratch probe-lane).
set ::lane_fill 0.65
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
# Its buffers over the banks are legalized and routed before the timing
# repair reads them: legalized only after the hold repair, 396 cells moved
# off the bank cluster (265 into the lane, 131 to the strips), and setup fell
# to -114.4 ps with 86 pins over the slew limit again (run top-grt-repair).
route_repaired $reports_dir/route_congestion_electrical.rpt
# Legalization moves those buffers off the banks, which lengthens the wires
# into them: after it, 48 pins were over the slew limit (worst 459.4 ps),
# most of them repeater inputs between the strips and the lane (run
# top-grt-clock, scratch probe-full). A second pass repairs them on the
# legalized and routed nets.
unset_case_analysis [get_ports scan_en]
utl::info FLW 220 "[sta::max_slew_violation_count] pins over the slew limit after the first electrical repair."
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
route_repaired $reports_dir/route_congestion_electrical2.rpt
unset_case_analysis [get_ports scan_en]
utl::info FLW 220 "[sta::max_slew_violation_count] pins over the slew limit after the second electrical repair."
set_case_analysis 0 [get_ports scan_en]
report_branches "global route after electrical repair"
report_stage "global route after electrical repair"

repair_timing -setup -setup_margin $setup_margin
repair_hold
route_repaired $reports_dir/route_congestion_repair.rpt
report_stage "global route after timing repair"
# The incremental route moves other nets as well: on the first such route,
# hold at FF went from +2.0 ps to -18.3 ps on configuration inputs (run
# top-grt-repair). Hold is therefore repaired once more on the new routes.
repair_hold
route_repaired $reports_dir/route_congestion_repair2.rpt
report_branches "global route after repair"
report_stage "global route after repair"
check_placement -verbose
write_db $build_dir/grt.odb


# slew and load left on the global route, scan enable released
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators -digits 1 > $reports_dir/grt_drv.rpt
set_case_analysis 0 [get_ports scan_en]
