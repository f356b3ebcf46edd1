# Placement of lwaftr_top

source [file join [file dirname [info script]] setup.tcl]
source $project_dir/flow/common/scan.tcl
source $project_dir/flow/top/scan.tcl
source $project_dir/flow/top/reports.tcl

read_db $build_dir/2_floorplan.odb
read_sdc $project_dir/constraints/lwaftr_top_func.sdc
set_top_wire_rc

# With ideal clocks a bank's outputs carry its whole insertion delay, which
# the tree later takes back by clocking the banks that much earlier. Placement
# sees the same by a negative latency on the bank clock pins.
set_clock_latency [expr {-[view_insertion_delay $bank_views/lwaftr_bank_SS.lib]}] [get_pins u_bank*/clk]
set_dont_use $top_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

# Global placement
# The islands' soft blockages do not keep the global placer out, and it
# filled them with the merge logic that joins the four banks' results. For
# global placement alone they are therefore blocked hard, so that logic
# stands in the strips with its unit. The tree and the resizer use the
# islands afterwards.
set block [ord::get_db_block]
set island_blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend island_blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
# TOP_PLACE_DENSITY overrides the target density for a scratch run.
set density [expr {[info exists ::env(TOP_PLACE_DENSITY)] ? $::env(TOP_PLACE_DENSITY) : 0.60}]
global_placement -density $density -pad_left 1 -pad_right 1 -timing_driven

# East units
# The merge (T6) and the prefix stage (T7, T8) belong in the east strip, and
# the delay line's last stage (T5) beside them. The placer put half of them
# in the west strip next to the delay line, which it had kept there whole, so
# the merge's paths crossed the spine up to four times and setup after the
# tree was -217.5 ps at SS (run top-spine-lane). Those registers, and the
# logic of the merge's inputs other than repeaters, are moved to the east
# strip, east of the prefix register files, held there for a second global
# placement from scratch, and released for legalization. With the registers
# alone, the merge's logic stayed in the west strip beside the T5 valid bits
# and setup after the tree was -260.6 ps.
set cluster_east [[[$block findInst u_bank1] getBBox] xMax]
set east_left [expr {[[[$block findInst u_prefix.u_ds_prefix.u_macro] getBBox] xMax] + [ord::microns_to_dbu 2]}]
set east_right [[[$block findInst {u_engine.u_shadow.g_lane\[0\].u_sram.u_macro}] getBBox] xMin]
set east_width [expr {$east_right - $east_left - [ord::microns_to_dbu 3]}]
set east_units {}
set merge_inputs {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {^u_merge\.} $name]} {
    lappend merge_inputs [$inst findITerm D]
  } elseif {![regexp {^u_prefix\.} $name]} {
    if {![regexp {^u_ingress\.(us_ip6_t|us_tag_t|ds_tag_t|us_valid_t|ds_valid_t|ds_engine_t|wr_read_t)\\\[([0-9]+)\\\]} \
        $name -> field index]} {
      continue
    }
    set width 1
    if {$field in {us_tag_t ds_tag_t}} {
      set width 16
    } elseif {$field eq "us_ip6_t"} {
      set width 128
    }
    if {$index / $width != 5} {
      continue
    }
  }
  lappend east_units $inst
}

# merge input logic, back to registers, banks and ports
set visited {}
while {[llength $merge_inputs]} {
  set merge_inputs [lassign $merge_inputs sink]
  foreach driver [[$sink getNet] getITerms] {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![$driver isOutputSignal] || [$master isBlock] || [$master isSequential] || [dict exists $visited $inst]} {
      continue
    }
    dict set visited $inst 1
    if {![is_repeater $inst]} {
      lappend east_units $inst
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend merge_inputs $iterm
      }
    }
  }
}

# Each moved cell is aimed at east_left + east_width * x / cluster_east at
# its old height. That alone stacked the logic which the first placement had
# put in the west strip at the spine's height in the first micron east of
# the register files: the densest 4 um square there was at 0.87 after the
# tree, and 192 of the 200 violations left after six detailed-route
# iterations lay there (run top-route-mouth). Each cell therefore takes the
# nearest 2.16 um square of the strip, by distance from its aim, that still
# has room for it at the density east_spread_density, so the moved cells
# leave room for the others. A third global placement of the strip alone,
# instead, diverged (GPL-0305) with its overflow held at 0.41 to 0.57.
set east_spread_density 0.35
set bin [ord::microns_to_dbu 2.16]
set site_width [ord::microns_to_dbu 0.054]
set row_height [ord::microns_to_dbu 0.27]
set core [$block getCoreArea]
set bins_x [expr {max(1, $east_width / $bin)}]
set bins_y [expr {([$core yMax] - [$core yMin]) / $bin}]
set bin_room [expr {$east_spread_density * double($bin) * $bin}]
# Squares that a macro overlaps take nothing.
set bin_used [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set i 0} {$i < $bins_x} {incr i} {
    for {set j 0} {$j < $bins_y} {incr j} {
      set x0 [expr {$east_left + $i * $bin}]
      set y0 [expr {[$core yMin] + $j * $bin}]
      if {[$box xMax] > $x0 && [$box xMin] < $x0 + $bin && [$box yMax] > $y0 && [$box yMin] < $y0 + $bin} {
        dict set bin_used "$i $j" $bin_room
      }
    }
  }
}
proc east_bin_take {i0 j0 area} {
  upvar 1 bin_used bin_used bins_x bins_x bins_y bins_y bin_room bin_room
  for {set r 0} {$r < max($bins_x, $bins_y)} {incr r} {
    set best ""
    for {set di -$r} {$di <= $r} {incr di} {
      set dj [expr {$r - abs($di)}]
      foreach j [lsort -unique [list [expr {$j0 - $dj}] [expr {$j0 + $dj}]]] {
        set i [expr {$i0 + $di}]
        if {$i < 0 || $i >= $bins_x || $j < 0 || $j >= $bins_y} {
          continue
        }
        set used [expr {[dict exists $bin_used "$i $j"] ? [dict get $bin_used "$i $j"] : 0.0}]
        if {$used + $area <= $bin_room} {
          set best [list $i $j $used]
          break
        }
      }
      if {$best ne ""} {
        break
      }
    }
    if {$best ne ""} {
      lassign $best i j used
      dict set bin_used "$i $j" [expr {$used + $area}]
      return [list $i $j [expr {$used / $bin_room}]]
    }
  }
  error "no room in the east strip"
}
set moved {}
foreach inst $east_units {
  set box [$inst getBBox]
  if {[$box xMin] < $cluster_east} {
    set master [$inst getMaster]
    set x [expr {$east_left + int($east_width * double([$box xMin]) / $cluster_east)}]
    set i0 [expr {min($bins_x - 1, max(0, ($x - $east_left) / $bin))}]
    set j0 [expr {min($bins_y - 1, max(0, ([$box yMin] - [$core yMin]) / $bin))}]
    set area [expr {double([$master getWidth] + 2 * $site_width) * [$master getHeight]}]
    lassign [east_bin_take $i0 $j0 $area] i j fill
    # cells fill a square row by row, in the order they come
    set rows [expr {$bin / $row_height}]
    set row [expr {int($fill * $rows)}]
    set column [expr {$fill * $rows - $row}]
    set x [expr {$east_left + $i * $bin + int($column * ($bin - [$master getWidth]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + $j * $bin + min($row, $rows - 1) * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend moved $inst
  }
}
utl::info FLW 231 "[llength $moved] of [llength $east_units] merge, prefix and T5 cells moved to the east strip."
# Mouth
# Where the spine ends in the east strip, the crossbar's wires turn north and
# south to the register files, the shadow SRAMs and the merge. The placer
# filled that spot with the merge's logic as densely as anywhere: with the
# moved cells spread as above, 6 x 12 um there still held cells at 0.70 of
# its area and 1,599 pins after the tree, and three detailed routes left all
# but a few of their last violations in it (runs top-route-full and
# top-route-mouth). For the second global placement a partial blockage caps
# the density at 30% from the cluster's east edge to 12 um past the register
# files, 14 um either side of the spine's axis: after the tree the same
# 6 x 12 um held 0.43 and 859 pins, and setup at SS read -18.2 ps instead of
# -45.9 ps (scratch probe-pb2, run top-route-spread).
set spine_middle [expr {([[[$block findInst u_bank0] getBBox] yMin] + [[[$block findInst u_bank2] getBBox] yMax]) / 2}]
set mouth_blockage [odb::dbBlockage_create $block $cluster_east [expr {$spine_middle - [ord::microns_to_dbu 14]}] \
  [expr {$east_left + [ord::microns_to_dbu 12]}] [expr {$spine_middle + [ord::microns_to_dbu 14]}]]
$mouth_blockage setMaxDensity 30
global_placement -density $density -pad_left 1 -pad_right 1 -timing_driven
odb::dbBlockage_destroy $mouth_blockage
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
foreach blockage $island_blockages {
  odb::dbBlockage_destroy $blockage
}

# Scan chains
stitch_top_chains

# Bank output buffers
# A bank's outputs are weak: its view gives 520 ps from the clock at 1.4 fF
# and 665 ps at 46 fF at SS, with 331 ps of slew. The placement put each
# output's first repeater where the net's other pins lie, often in a strip:
# on the global route of run top-grt-repair the worst setup path (-114.4 ps)
# left u_bank1/up_res_valid through 41.5 fF of detoured wire to a repeater
# 123 um away, 653 ps after the bank's clock. Each bank output therefore
# drives a buffer of its own in the lane's row next to its pin, about 3 um
# away, on a net that the resizer leaves alone; the buffer itself may be
# resized.
set out_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
lassign [spine_lane] lane_left lane_right lane_bottom lane_top
set out_buffers 0
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  set bank_inst [$block findInst $bank]
  foreach iterm [$bank_inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set name bank_out_buffer[incr out_buffers]
    set buffer [odb::dbInst_create $block $out_buffer $name]
    set stub [odb::dbNet_create $block ${name}_pin]
    $iterm disconnect
    $iterm connect $stub
    [$buffer findITerm A] connect $stub
    [$buffer findITerm Y] connect $net
    set row_y [expr {$y > $lane_top ? $lane_top - [$out_buffer getHeight] : $lane_bottom}]
    set row_x [expr {min(max($x - [$out_buffer getWidth] / 2, $lane_left), $lane_right - [$out_buffer getWidth])}]
    $buffer setLocation $row_x $row_y
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_nets [$stub getName]]
  }
}
utl::info FLW 232 "$out_buffers bank outputs buffered in the lane."

# Electrical repair
# The scan enable is released here, so it gets a port buffer and a buffer
# tree over every flop. Left under case analysis it stays one unbuffered net,
# whose slew then reaches the functional gates beside it.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Setup repair in functional mode
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0 -skip_last_gasp

# Legalization
if {[catch {detailed_placement} message]} {
  write_db $build_dir/place_unlegal.odb
  error $message
}

# Repeaters that the resizer put over the banks stand far from where it
# meant them once legalized (setup -484.1 ps after legalization against
# +2.7 ps before). Two more rounds of repair on legal positions took that
# to -228.0 ps.
foreach round {1 2} {
  estimate_parasitics -placement
  if {$round == 1} {
    repair_design
  }
  repair_timing -setup -setup_margin 0 -skip_last_gasp
  detailed_placement
}
optimize_mirroring
check_placement -verbose

# Results
write_db $build_dir/placed.odb
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v

# Reports
estimate_parasitics -placement
report_top_stage place
report_top_congestion place
