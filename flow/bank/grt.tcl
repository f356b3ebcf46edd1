# Bank partition global route, with repair on its parasitics

source flow/bank/settings.tcl
source flow/common/load.tcl
source flow/common/corners.tcl

read_db $bank_dir/cts.odb
load_kit_corners {SS FF} $bank_macros
kit_dont_use
load_parasitics
set_wire_rc -clock -layer M5
# The tree's upper branches join sinks in both channels. With the clock on M4
# and M5 alone, M4 is the only horizontal layer for them, no M4 track crosses
# an SRAM, and the band's M4 is full of pin access. The clock may therefore
# also take M2 and M3, which it needs only through the band.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# The kit's layer adjustment of 0.25 is kept, so that the guides count the
# tracks that pin access takes in the band. With 824 hold buffers after the
# tree and this repair (run bank-grid-row) it did not converge in 150 rounds
# and the stage ran at 0.10. With 96 it converges with no overflow.
set route_adjustment 0.25
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

set report_dir $bank_dir/reports
file mkdir $report_dir

proc report_stage {stage} {
  foreach {corner side} {SS max FF min SS min} {
    set slack [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]
    utl::info FLW 141 [format "%s: worst %s slack at %s %.1f ps." $stage $side $corner $slack]
  }
}

# nets between the channels
# A net with pins in both channels, none of them in the band, has no path
# within its own bounding box, since no horizontal track crosses the middle
# SRAM columns. The global router keeps to that box and overflowed over the
# columns instead. Such a net gets a buffer in the band below its far
# channel, which drives the far loads and brings the band into the box.
set block [ord::get_db_block]
set sram_width [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram_256x128] getWidth]]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set centre [expr {$die_width / 2}]
set band_top [expr {$south_band_um + 0.27}]
set mouth_x(west) [expr {$sram_width + $channel_um / 2}]
set mouth_x(east) [expr {$die_width - $sram_width - $channel_um / 2}]
set crossing_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver_side ""
  set loads(west) {}
  set loads(east) {}
  set lowest 1e9
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    set lowest [expr {min($lowest, $y)}]
    set side [expr {$x < $centre ? "west" : "east"}]
    if {[$iterm isOutputSignal]} {
      set driver_side $side
    } else {
      lappend loads($side) $iterm
    }
  }
  if {$lowest < $band_top || $driver_side eq ""} {
    continue
  }
  set far [expr {$driver_side eq "west" ? "east" : "west"}]
  if {![llength $loads($far)]} {
    continue
  }
  set name [$net getName]_band_$far
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $name]
  set branch [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads($far) {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  $buffer setLocation [ord::microns_to_dbu $mouth_x($far)] [ord::microns_to_dbu [expr {$south_band_um / 2}]]
  $buffer setPlacementStatus PLACED
  incr crossing_buffers
}
utl::info FLW 143 "$crossing_buffers nets between the channels buffered in the band."
detailed_placement

# SRAM edge tracks
# The M5 track that lies over an SRAM's pin edge is open to wires, but a via
# from it reaches into the SRAM's M4 blockage and supply rails. Each column's
# edge track is obstructed over both SRAMs, so that the global route counts
# only the tracks that the detailed router can use beside the pins.
set tech [ord::get_db_tech]
set m5 [$tech findLayer M5]
set m5_half_width [expr {[$m5 getWidth] / 2}]
foreach box [[$tech findVia VIA45] getBoxes] {
  if {[[$box getTechLayer] getName] eq "M4"} {
    set via_reach [$box xMax]
  }
}
lassign [[$block findTrackGrid $m5] getGridPatternX 0] track_origin track_count track_step
set edge_columns [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  if {[dict exists $edge_columns $edge]} {
    lassign [dict get $edge_columns $edge] bottom top
    dict set edge_columns $edge [list [expr {min($bottom, [$box yMin])}] [expr {max($top, [$box yMax])}]]
  } else {
    dict set edge_columns $edge [list [$box yMin] [$box yMax]]
  }
}
set edge_tracks 0
dict for {edge extent} $edge_columns {
  lassign $extent bottom top
  set track [expr {($edge - $via_reach - $track_origin) / $track_step + 1}]
  set x [expr {$track_origin + $track * $track_step}]
  while {$x < $edge + $via_reach} {
    odb::dbObstruction_create $block $m5 [expr {$x - $m5_half_width}] $bottom \
      [expr {$x + $m5_half_width}] $top
    incr edge_tracks
    set x [expr {$x + $track_step}]
  }
}
utl::info FLW 145 "$edge_tracks M5 tracks over SRAM pin edges obstructed."

# global route
# Overflow stops the stage: global_route without -allow_congestion fails.
pin_access
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing

# The port delays take the register nearest the mean clock arrival as their
# reference, so the constraints are read only once the wires are estimated,
# as sign-off reads them after its parasitics.
set ::clock_tree_built 1
read_sdc $bank_sdc
set_propagated_clock [all_clocks]
report_stage "global route"

# repair on the global route's parasitics, with the same hold margin as
# after the tree; the scan enable is released for hold, as there
set route_setup_margin 10

# Hold inside a block reads 4 to 6 ps worse in flat timing than alone, so the
# routed bank must keep 6 ps beyond the hold uncertainty. Repaired to 6 ps
# here, it kept 2.1 ps after the incremental route and 3.1 ps once extracted
# (run bank-port-delay), so this repair aims at 12 ps. The same margin after
# the tree put 215 hold buffers into the foot of the channels, and this
# route then overflowed there (run bank-pin-edge).
set route_hold_margin 12
repair_design
repair_timing -setup -setup_margin $route_setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $route_setup_margin \
  -max_buffer_percent 20
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt
estimate_parasitics -global_routing
report_stage "global route after repair"
check_placement -verbose
write_db $bank_dir/grt.odb

