# Bank partition ECO on the routed database: hold delay cells, a reroute at
# the SRAM pin edges, Vt swaps, and the final database, netlist, DEF and
# parasitics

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
set block [ord::get_db_block]

proc report_stage {stage} {
  foreach {corner side} {SS max FF min SS min} {
    set slack [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]
    utl::info FLW 141 [format "%s: worst %s slack at %s %.1f ps." $stage $side $corner $slack]
  }
}
report_stage "routed"

# routing state for the changed nets
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
remove_fillers
global_route -start_incremental
set reroute {}

# hold delay cells
# Flat timing reads a block's hold 4 to 6 ps worse than the block alone, so
# every endpoint under 8 ps at FF gets the kit's smallest delay cell in front
# of its pin. These are the lookup key stages and a few scan hops, with over
# 790 ps of setup slack at SS.
set eco_hold_margin 8.0
set hold_master HB1xp67_ASAP7_75t_R
set hold_ends {}
foreach path [find_timing_paths -path_delay min -corner FF -slack_max $eco_hold_margin \
    -group_path_count 5000 -endpoint_path_count 1] {
  lappend hold_ends [get_full_name [get_property $path endpoint]]
}
set hold_count 0
foreach name $hold_ends {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  lappend reroute [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  incr hold_count
  insert_buffer -buffer_cell $hold_master -load_pins [get_pins $name] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_hold_$hold_count -net_name eco_hold_${hold_count}_net
}
utl::info FLW 146 "ECO: $hold_count hold delay cells."

# Only the new cells may move.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_hold_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_connect

# SRAM pin edges
# Every SRAM has an M4 obstruction over its whole outline, and the outermost
# M5 track lies over its pin edge. A via from that track to M4 lands its M4
# enclosure inside the obstruction and next to the SRAM's own M4 supply
# rails (run bank-port-delay: a short, a spacing and an end-of-line marker
# on a read data net of u_dn.g_sram[0] at x 84.6, y 17.1 um, after every
# reroute of that net alone). V4 is therefore barred to signal nets over
# every SRAM. The supply vias from the M5 straps to the SRAMs' rails are
# exempt. On its old guides the net still takes that via (run
# bank-sram-edge), and globally rerouted it took one further south onto the
# next read data pin, a short in LVS, so the old guides are kept.
set via_layer [[ord::get_db_tech] findLayer V4]
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set obstruction [odb::dbObstruction_create $block $via_layer \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $obstruction setExceptPGNetsObstruction
    lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Nets that already have a V4 over an SRAM, and every net with a wire point
# in the window around the markers, are routed again.
proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}
set window [lmap um {83.9 7.8 89.6 18.6} {ord::microns_to_dbu $um}]
set decoder [odb::dbWireDecoder]
set edge_nets 0
set window_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  $decoder begin [$net getWire]
  set sram_via 0
  set in_window 0
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {[inside $x $y $window]} {
        set in_window 1
      }
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      if {[[$via getBottomLayer] getName] ne "M4"} {
        continue
      }
      lassign [$decoder getPoint] x y
      foreach box $sram_boxes {
        if {[inside $x $y $box]} {
          set sram_via 1
        }
      }
    }
  }
  if {$sram_via || $in_window} {
    lappend reroute $net
    incr edge_nets $sram_via
    incr window_nets $in_window
  }
}
utl::info FLW 147 "ECO: $edge_nets nets with a V4 over an SRAM, $window_nets nets in the marker window."

set reroute [lsort -unique $reroute]
foreach net $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 145 "ECO: [llength $reroute] nets routed again."
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# detailed route
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1 -droute_end_iter 10
set drc_count [detailed_route_num_drvs]
utl::info FLW 142 "ECO detailed route leaves $drc_count violations."
check_antennas -report_file $report_dir/eco_antennas.rpt

# fill, as after the detailed route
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
write_db $bank_dir/eco_routed.odb

# timing on the rerouted wires
extract_routed
write_spef $bank_dir/eco_routed.spef
foreach corner {SS FF} {
  read_spef -corner $corner $bank_dir/eco_routed.spef
}
read_sdc $bank_sdc
set_propagated_clock [all_clocks]
report_stage "rerouted"

# Vt swaps
set swaps [eco_vt_swaps SS 3]
utl::info FLW 144 "ECO: $swaps Vt swaps."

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
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_drv.rpt
