# Bank partition placement

source flow/bank/settings.tcl
source flow/common/load.tcl
source flow/common/scan.tcl

load_kit SS $bank_macros
read_db $bank_dir/floorplan.odb
read_sdc $bank_sdc
kit_dont_use
load_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

set block [ord::get_db_block]

# south band
# The bank's port registers stand in the south band, together with the logic
# between them and the replicas' own registers: the write data gating and
# address select after the input registers, and the slot select before
# the result registers. Every net between the two replicas then crosses in
# the band, below the middle SRAM columns, instead of straight over them,
# where only M5 runs.
proc is_register {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![is_register $inst] && ![string match ICG* [$master getName]]}]
}

set band_cells [dict create]
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [regexp {^(clk|scan_)} [$bterm getName]]} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend inputs $net
  } else {
    lappend outputs $net
  }
}

# input registers, reached through at most one gate, and the logic after them
foreach net $inputs {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set next {}
    if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
      lappend next $inst
    } elseif {[is_logic $inst]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          foreach far [[$pin getNet] getITerms] {
            if {[is_register [$far getInst]] && [[$far getMTerm] getName] eq "D"} {
              lappend next [$far getInst]
            }
          }
        }
      }
    }
    foreach register $next {
      dict set band_cells $register 1
      set pending [list [[$register findITerm QN] getNet]]
      while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} {
          continue
        }
        foreach far [$net getITerms] {
          set cell [$far getInst]
          if {[$far isInputSignal] && [is_logic $cell] && ![dict exists $band_cells $cell]} {
            dict set band_cells $cell 1
            foreach pin [$cell getITerms] {
              if {[$pin isOutputSignal]} {
                lappend pending [$pin getNet]
              }
            }
          }
        }
      }
    }
  }
}

# result registers with their port inverters, and the logic before them
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

foreach net $outputs {
  set register [driver_of $net]
  set inverter ""
  if {$register ne "" && [is_logic $register]} {
    set inverter $register
    set register ""
    foreach pin [$inverter getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        set register [driver_of [$pin getNet]]
      }
    }
  }
  if {$register eq "" || ![is_register $register]} {
    continue
  }
  dict set band_cells $register 1
  if {$inverter ne ""} {
    dict set band_cells $inverter 1
  }
  set pending [list [[$register findITerm D] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set cell [driver_of $net]
    if {$cell eq "" || ![is_logic $cell] || [dict exists $band_cells $cell]} {
      continue
    }
    dict set band_cells $cell 1
    foreach pin [$cell getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend pending [$pin getNet]
      }
    }
  }
}

# write bus
# A write data bit reaches the SRAMs of both replicas at the same height, so
# its tree would run straight across the middle columns. A buffer for each
# replica keeps each tree in its own channel, and the bit crosses once, in
# the band.
set write_buffers {}
foreach net [$block getNets] {
  set loads [dict create]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] && [string match wd_in* [[$iterm getMTerm] getName]]} {
      dict lappend loads [lindex [split [$inst getName] .] 0] $iterm
    }
  }
  if {[dict size $loads] < 2} {
    continue
  }
  foreach replica [dict keys $loads] {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] \
      "[$net getName]_${replica}_write"]
    set branch [odb::dbNet_create $block "[$net getName]_${replica}_write_net"]
    foreach iterm [dict get $loads $replica] {
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    lappend write_buffers $buffer
  }
}
utl::info FLW 124 "[llength $write_buffers] write data buffers, one for each replica."

# The band is split around the middle columns, where it carries only the
# nets between the replicas.
set south_edge 1e9
set middle_west 1e9
set middle_east 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set south_edge [expr {min($south_edge, [$box yMin])}]
  if {[string match u_up.* [$inst getName]] && [$inst getOrient] eq "R0"} {
    set middle_west [expr {min($middle_west, [$box xMin])}]
  }
  if {[string match u_dn.* [$inst getName]] && [$inst getOrient] eq "MY"} {
    set middle_east [expr {max($middle_east, [$box xMax])}]
  }
}
set core [$block getCoreArea]
set band_top [expr {$south_edge - [ord::microns_to_dbu $macro_halo_um]}]
set band [odb::dbRegion_create $block south_band]
odb::dbBox_create $band [$core xMin] [$core yMin] $middle_west $band_top
odb::dbBox_create $band $middle_east [$core yMin] [$core xMax] $band_top
set group [odb::dbGroup_create $band band_cells]
set area 0
foreach inst [dict keys $band_cells] {
  $group addInst $inst
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
utl::info FLW 123 [format "%d cells (%.0f um2) held to the south band." \
  [dict size $band_cells] [expr {$area / pow([$block getDbUnitsPerMicron], 2)}]]

# The write buffers stand in a row at the foot of their replica's channel,
# fixed while global placement runs, so that no tree leaves its channel.
set channel_west(u_up) 1e9
set channel_east(u_up) 0
set channel_west(u_dn) 1e9
set channel_east(u_dn) 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set replica [lindex [split [$inst getName] .] 0]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set channel_west($replica) [expr {min($channel_west($replica), [$box xMax])}]
  } else {
    set channel_east($replica) [expr {max($channel_east($replica), [$box xMin])}]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach replica {u_up u_dn} {
  set x [expr {$channel_west($replica) + [ord::microns_to_dbu $macro_halo_um]}]
  set y [expr {$band_top - 2 * $row_height}]
  foreach buffer $write_buffers {
    if {![string match *_${replica}_write [$buffer getName]]} {
      continue
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    set x [expr {$x + [[$buffer getMaster] getWidth]}]
    if {$x > $channel_east($replica) - [ord::microns_to_dbu $macro_halo_um]} {
      set x [expr {$channel_west($replica) + [ord::microns_to_dbu $macro_halo_um]}]
      set y [expr {$y - $row_height}]
    }
  }
}

# global placement
global_placement -density $place_density -timing_driven \
  -pad_left 1 -pad_right 1

foreach buffer $write_buffers {
  $buffer setPlacementStatus PLACED
}

# keep-outs
# The SRAMs get their keep-outs as instance halos, which detailed placement
# and later stages read. They are added only now, because global placement
# did not converge with them (GPL-0305). The rows are already cut back by
# the same widths.
set halo [ord::microns_to_dbu $macro_halo_um]
set pin_side_halo [ord::microns_to_dbu $pin_edge_keepout_um]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $pin_side_halo $halo $pin_side_halo $halo
  }
}

# scan chains
scan_stitch scan_in scan_out

# chain order by clock gate
# Stitched by location alone, a chain hopped between the subtrees of
# different clock gates at nearly every step, and each such hop, a QN wired
# straight to the next SI with no common clock path beyond the root, needed
# a hold buffer after the tree (279 of them in run bank-cts-trunks). Each
# chain keeps its flops and its ends, and takes them gate by gate, in the
# order in which the location stitch first reached each gate's flops.
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set net [$bterm getNet]
  set order {}
  while {$net ne $out_net} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      error "place: scan chain $index ends before scan_out\[$index\]"
    }
    lappend order $next
    set net [[$next findITerm QN] getNet]
  }
  set last [lindex $order end]
  set groups [dict create]
  foreach flop [lrange $order 0 end-1] {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set net [$bterm getNet]
  foreach flop [concat {*}[dict values $groups] [list $last]] {
    set pin [$flop findITerm SI]
    $pin disconnect
    $pin connect $net
    set net [[$flop findITerm QN] getNet]
  }
  utl::info FLW 125 "Scan chain $index: [llength $order] flops in [dict size $groups] clock groups."
}

# repair
# The functional constraints hold the scan enable at 0, which would leave its
# net to every scan flop unbuffered. It is released for port buffering and
# design repair, so that it gets a tree within the slew, capacitance and
# fanout limits, and held again for timing repair, since it is timed only in
# shift mode at 100 MHz.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports -outputs -buffer_cell BUFx2_ASAP7_75t_L

# Every input port drives its register through a delay cell rather than a
# buffer. The port's data may change at the registers' mean clock arrival
# (minimum input delay 0), and against 5% OCV on the unshared tree, the
# 8 ps uncertainty and the margin, a plain buffer left nearly every input
# about 15 ps short of hold at FF. Hold repair then put a second cell on
# each of them in the band's pin fields (260 of them in run bank-trunks).
set port_delay_cell [get_lib_cells */HB4xp67_ASAP7_75t_R]
unset_dont_use $port_delay_cell
buffer_ports -inputs -buffer_cell HB4xp67_ASAP7_75t_R
set_dont_use $port_delay_cell
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 20

# Vt recovery
# Cells on paths with slack go back to slower, smaller flavours, which keeps
# SLVT within a quarter of the cells.
repair_timing -recover_power 100 -setup_margin 20

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $bank_dir/placed.odb
write_def $bank_dir/placed.def

# reports
estimate_parasitics -placement
set report_dir $bank_dir/reports
file mkdir $report_dir
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/place_hold.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

set cells 0
set slvt 0
set taps 0
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [[$block getCoreArea] area]
set core_area [expr {$core / pow([$block getDbUnitsPerMicron], 2)}]
utl::info FLW 120 "Placed cells $cells, taps $taps."
utl::info FLW 121 [format "SLVT cells %d, %.1f%% of placed cells." $slvt [expr {100.0 * $slvt / $cells}]]
utl::info FLW 122 [format "Utilization %.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2)." \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

# congestion estimate
# Global routing here only measures overflow, and the database written
# above carries no routes. It keeps the kit's layer adjustment, without
# which it saw room at the strip's mouths that detailed routing lacked.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# The clock is still one ideal net to every flop, which no tree will
# follow, so it is left out of the estimate.
[$block findNet clk] setSpecial
file delete -force $report_dir/place_congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $report_dir/place_congestion.rpt
