# Floorplan of lwaftr_top

source [file join [file dirname [info script]] setup.tcl]
source $project_dir/flow/common/scan.tcl

read_verilog $build_dir/1_2_yosys.v
link_design lwaftr_top
read_sdc $project_dir/constraints/lwaftr_top_func.sdc
set block [ord::get_db_block]

# Outline
# The bank cluster sets the die height. The east strip keeps the 50 um that the
# shadow stack and the logic beside it need, and the west strip, at least
# 20 um, takes whatever the square leaves beside the cluster. The port-set
# rules and hashes spread along a narrow west strip and missed the clock there.
set bank_master [[ord::get_db] findMaster lwaftr_bank]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set east_strip 50.0
set column_gap 4.0
set spine 10.0
set cluster_width [expr {2 * $bank_width + $column_gap}]
set cluster_height [expr {2 * $bank_height + $spine}]
set core_side [expr {max($cluster_height, 20.0 + $cluster_width + $east_strip)}]

# The core is rounded up to whole rows and the die adds one row all round, so
# the outer rails and their vias lie inside the die.
set row_height [ord::dbu_to_microns [[[[ord::get_db] findLib asap7sc7p5t_28_L_1x_220121a] findSite asap7sc7p5t] getHeight]]
set core_side [expr {ceil($core_side / $row_height - 1e-6) * $row_height}]
set margin $row_height
set side [expr {$core_side + 2 * $margin}]
set west_strip [expr {$core_side - $east_strip - $cluster_width}]
utl::report [format "Die %.3f um square, banks %.3f x %.3f um, west strip %.3f um" $side $bank_width $bank_height $west_strip]

initialize_floorplan -die_area [list 0 0 $side $side] \
  -core_area [list $margin $margin [expr {$side - $margin}] [expr {$side - $margin}]] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Banks
# The north row is placed R0 and the south row MX, so all four port edges face the spine.
set spine_bottom [expr {$margin + $bank_height}]
set spine_top [expr {$spine_bottom + $spine}]
set spine_middle [expr {$spine_bottom + $spine / 2}]
set west_column [expr {$margin + $west_strip}]
set east_column [expr {$west_column + $bank_width + $column_gap}]
foreach {name x y orientation} [list \
    u_bank0 $west_column $spine_top R0 \
    u_bank1 $east_column $spine_top R0 \
    u_bank2 $west_column $margin MX \
    u_bank3 $east_column $margin MX] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# Shadow SRAMs
# Both stand flush with the east and north edges with their pins facing west.
# The first one holds banks 0 and 1 and goes north, next to them.
proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort $names]
}

set shadows [instances_of fakeram7_2048x39]
set shadow_master [[ord::get_db] findMaster fakeram7_2048x39]
set shadow_width [ord::dbu_to_microns [$shadow_master getWidth]]
set shadow_height [ord::dbu_to_microns [$shadow_master getHeight]]
# One M4 pitch below the core's top edge keeps the snapped position inside the core.
set y [expr {$side - $margin - $shadow_height - 0.048}]
foreach name $shadows {
  place_macro -macro_name $name -location [list [expr {$side - $margin - $shadow_width}] $y] -orientation R0
  set y [expr {$y - $shadow_height}]
}

# Prefix register files
# They stand against the cluster's east edge, either side of the spine,
# mirrored so their pins face east into the merge and output logic. Each
# stands 20 um from the spine, so the mouth where the crossbar's traffic
# turns into the east strip is 50 um tall. At 6 um (a 22 um mouth), 76 of
# the 77 violations left after ten detailed-route iterations lay in the
# mouth, where the merge's result multiplexers meet the spine (run
# top-route-full).
set prefixes [instances_of fakeregfile_64x64]
set prefix_height [ord::dbu_to_microns [[[ord::get_db] findMaster fakeregfile_64x64] getHeight]]
set prefix_x [expr {$west_column + $cluster_width + 2.0}]
set prefix_gap 20.0
place_macro -macro_name [lindex $prefixes 0] -location [list $prefix_x [expr {$spine_top + $prefix_gap}]] -orientation MY
place_macro -macro_name [lindex $prefixes 1] -location [list $prefix_x [expr {$spine_bottom - $prefix_gap - $prefix_height}]] -orientation MY

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Pins
proc port_bits {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  }
  return $names
}

# Place pins in order from a start point along an edge, on the layer's tracks.
proc place_edge_pins {names edge layer start step} {
  set side $::side
  set pitch [dict get {M4 0.048 M5 0.048 M6 0.064 M7 0.064} $layer]
  set offset [dict get {M4 0.012 M5 0.012 M6 0.016 M7 0.016} $layer]
  set position [expr {$offset + round(($start - $offset) / $pitch) * $pitch}]
  foreach name $names {
    switch $edge {
      west {set location [list 0 $position]; set size {0.384 0.024}}
      east {set location [list $side $position]; set size {0.384 0.032}}
      south {set location [list $position 0]; set size {0.032 0.384}}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}


# clock at the spine's west end
place_edge_pins clk west M4 $spine_middle 0

# upstream requests north of the spine, the key fields nearest to it
place_edge_pins [port_bits {us_req_valid us_req_ready us_req_ip4_src* us_req_port* us_req_tag* us_req_ip6_src*}] \
  west M4 [expr {$spine_middle + 4.0}] 0.48

# downstream requests south of the spine, the key fields nearest to it
place_edge_pins [port_bits {ds_req_valid ds_req_ready ds_req_ip4_dst* ds_req_port* ds_req_tag*}] \
  west M4 [expr {$spine_middle - 4.0}] -0.48

# Scan inputs on the west edge and outputs on the east edge, chains 0 to 7
# north of the request and result pins and chains 8 to 15 south of them, next
# to the flops that the chains take first and last.
set scan_inputs [port_bits scan_in*]
set scan_outputs [port_bits scan_out*]
place_edge_pins [lrange $scan_inputs 0 7] west M4 [expr {$spine_middle + 110.0}] 0.96
place_edge_pins [concat scan_en [lrange $scan_inputs 8 15]] west M4 [expr {$spine_middle - 60.0}] -0.96
place_edge_pins [lrange $scan_outputs 0 7] east M6 [expr {$spine_middle + 50.0}] 0.96
place_edge_pins [lrange $scan_outputs 8 15] east M6 [expr {$spine_middle - 50.0}] -0.96

# Verdicts and results leave on M6 over the shadow SRAMs, centred on the spine.
set results [port_bits {us_vdt_valid us_vdt_code* us_vdt_tag* ds_res_valid ds_res_hit ds_res_tag* ds_res_b4*}]
place_edge_pins $results east M6 [expr {$spine_middle - [llength $results] * 0.384 / 2}] 0.384

# Configuration and reset
# They use M7 below the east strip, clear of the M5 straps. rst_n goes straight
# to the ready flops of all three ports. Placed here, beside the engine, it met
# its 550 ps budget after global routing, while a pin at the spine's west end
# or under the south banks did not.
set config [port_bits {rst_n cfg_in_ready cfg_in_valid cfg_in_last cfg_in_data* cfg_out_valid cfg_out_ready cfg_out_last cfg_out_data*}]
place_edge_pins $config south M7 [expr {$west_column + $cluster_width + 1.5}] 0.32

# Spine lane
# The spine is the banks' pin channel: about 1,750 bank pins enter it on M5
# from both sides. With 22 rows of logic in it, the detailed route left
# 28,495 violations there (run top-route). Rows are kept only in one lane of
# 16 rows on its centre line, for the clock trunk's buffers and the
# repeaters of the long nets between the strips and the banks. Five islands
# in its place were too small: the resizer's repeaters that found no room
# went to a strip's edge, up to 290 um from their nets (run
# top-spine-islands).
set island_rows 16
set site [[[ord::get_db] findLib asap7sc7p5t_28_L_1x_220121a] findSite asap7sc7p5t]
set site_width [$site getWidth]
set cluster_east [expr {$west_column + $cluster_width}]
set islands [list [list [expr {$west_column + 1.0}] [expr {$cluster_east - 1.0}]]]
set island_width [expr {$cluster_width - 2.0}]
set island_bottom [expr {$spine_middle - $island_rows * $row_height / 2}]
set island_top [expr {$spine_middle + $island_rows * $row_height / 2}]
# Spine rows are cut at the cluster's sides: the strips keep theirs, and
# between the strips only the lane's rows stay.
set spine_rows 0
set west_edge [ord::microns_to_dbu $west_column]
set east_edge [ord::microns_to_dbu $cluster_east]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [ord::dbu_to_microns [$box yMin]]
  if {$y < $spine_bottom || $y >= $spine_top} {
    continue
  }
  set orient [$row getOrient]
  set origin_y [$box yMin]
  set name [$row getName]
  set pieces [list west [$box xMin] $west_edge east $east_edge [$box xMax]]
  odb::dbRow_destroy $row
  incr spine_rows
  if {$y >= $island_bottom - 1e-3 && $y < $island_top - 1e-3} {
    foreach island $islands {
      lassign $island left right
      lappend pieces island [ord::microns_to_dbu $left] [ord::microns_to_dbu $right]
    }
  }
  foreach {tag left right} $pieces {
    set left_site [expr {int(ceil($left / double($site_width)))}]
    set right_site [expr {int(floor($right / double($site_width)))}]
    odb::dbRow_create $block ${name}_$tag$left_site $site [expr {$left_site * $site_width}] $origin_y \
      $orient HORIZONTAL [expr {$right_site - $left_site}] $site_width
  }
}
# The blockages below follow the island rows' real edges.
set island_rows_y {}
foreach row [$block getRows] {
  if {[string match *_island* [$row getName]]} {
    lappend island_rows_y [[$row getBBox] yMin] [[$row getBBox] yMax]
  }
}
set island_bottom [ord::dbu_to_microns [tcl::mathfunc::min {*}$island_rows_y]]
set island_top [ord::dbu_to_microns [tcl::mathfunc::max {*}$island_rows_y]]
utl::report [format "Spine: %d rows replaced by a lane of %d rows, %.1f um long" \
  $spine_rows $island_rows $island_width]

# The global placer reads blockages, not rows, so the spine beside the lane
# is blocked outright. The lane is blocked softly here, and hard during
# global placement alone, so that the tree's buffers and repair buffers can
# stand there and logic cannot.
proc hard_blockage {left bottom right top} {
  odb::dbBlockage_create [ord::get_db_block] [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
}
set spine_right [expr {$west_column + $cluster_width}]
hard_blockage $west_column $spine_bottom $spine_right $island_bottom
hard_blockage $west_column $island_top $spine_right $spine_top
set spine_left $west_column
foreach island $islands {
  lassign $island left right
  hard_blockage $spine_left $island_bottom $left $island_top
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $left] [ord::microns_to_dbu $island_bottom] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu $island_top]]
  $blockage setSoft
  set spine_left $right
}
hard_blockage $spine_left $island_bottom $spine_right $island_top

# Rows, taps and halos
# Rows stop 2 um from macro sides and 1 um from their ends, so the 4 um gap
# between bank columns holds no cells outside the lane.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 2 -halo_width_y 1

# Scan flops
scan_replace scan_en

# Power grid
source $project_dir/flow/top/pdn.tcl

write_db $build_dir/2_floorplan.odb
report_design_area
