# Floorplan and scan targets of the placed bank partition

source flow/bank/settings.tcl

# CHECK_ODB names another database, such as a scratch copy.
set odb_file $bank_dir/placed.odb
if {[info exists ::env(CHECK_ODB)]} {
  set odb_file $::env(CHECK_ODB)
}
set utilization_target 56.0
set utilization_tolerance 3.0
set scan_chains 8

set failures 0
proc result {passed name detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

foreach lef [list $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef] {
  read_lef $lef
}
foreach vt {L R SL} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $bank_macros {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/$macro.lef
}
read_db $odb_file
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# utilization
set area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $unit / $unit}]
  if {[$master isBlock]} {
    lappend srams $inst
  }
}
set core_area [expr {[$core dx] * [$core dy] / $unit / $unit}]
set utilization [expr {100.0 * $area / $core_area}]
result [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] utilization \
  [format "%.1f%% of the core (cells, taps and macros), target %.0f +/- %.0f" \
    $utilization $utilization_target $utilization_tolerance]

# keep-outs
# Every side of an SRAM that faces rows must carry a halo of the planned
# width, and no row may reach into the SRAM or its halo.
proc row_at {block x y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

set halo_dbu [expr {round($macro_halo_um * $unit)}]
set reach [expr {$halo_dbu + round($unit)}]
foreach sram $srams {
  set name [$sram getName]
  set halo [$sram getHalo]
  if {$halo eq "NULL"} {
    result 0 keep-out "$name has no halo"
    continue
  }
  set box [$sram getBBox]
  set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set sides [dict create \
    west [list [$halo xMin] [expr {[$box xMin] - $reach}] $middle_y] \
    south [list [$halo yMin] $middle_x [expr {[$box yMin] - $reach}]] \
    east [list [$halo xMax] [expr {[$box xMax] + $reach}] $middle_y] \
    north [list [$halo yMax] $middle_x [expr {[$box yMax] + $reach}]]]
  set faults {}
  set widths {}
  dict for {side entry} $sides {
    lassign $entry width x y
    lappend widths "$side [expr {$width / $unit}]"
    if {[row_at $block $x $y] && $width < $halo_dbu} {
      lappend faults "$side faces rows without a keep-out"
    }
  }
  set x1 [expr {[$box xMin] - [$halo xMin]}]
  set y1 [expr {[$box yMin] - [$halo yMin]}]
  set x2 [expr {[$box xMax] + [$halo xMax]}]
  set y2 [expr {[$box yMax] + [$halo yMax]}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x2 && [$rbox xMax] > $x1 && [$rbox yMin] < $y2 && [$rbox yMax] > $y1} {
      lappend faults "row [$row getName] inside"
    }
  }
  result [expr {[llength $faults] == 0}] keep-out "$name halo (um) [join $widths {, }] [lrange $faults 0 3]"
}

# pins
set bad_pins {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  if {!$supply} {
    incr signal_pins
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      set south [expr {[$shape yMin] == [$die yMin]}]
      if {$layer ne "M5" || (!$supply && !$south)} {
        lappend bad_pins "[$bterm getName] ($layer)"
      }
    }
  }
}
result [expr {[llength $bad_pins] == 0}] pins \
  "$signal_pins signal pins on the south edge on M5, off it: [lrange $bad_pins 0 9]"

# SRAM orientation
# Within each replica the column further west is mirrored (MY) and the
# other is not (R0). Every SRAM's pins, on one vertical edge, must face
# placement rows, which means the channel. Rows stop further from the pin
# edge than from the other sides, so the probe looks past that keep-out.
proc pin_edge {sram} {
  set box [$sram getBBox]
  set pin_x {}
  foreach iterm [$sram getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    lappend pin_x [[$iterm getBBox] xMin]
  }
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  return [expr {[tcl::mathfunc::max {*}$pin_x] < $middle ? "west" : "east"}]
}

set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach replica {u_up u_dn} {
  set members {}
  foreach sram $srams {
    if {[string match "$replica.*" [$sram getName]]} {
      lappend members [list $sram [[$sram getBBox] xMin]]
    }
  }
  set columns [lsort -unique -integer [lmap entry $members {lindex $entry 1}]]
  if {[llength $members] != 4 || [llength $columns] != 2} {
    result 0 orientation "$replica has [llength $members] SRAMs in [llength $columns] columns, planned 4 in 2"
    continue
  }
  foreach entry $members {
    lassign $entry sram x
    set column [expr {$x == [lindex $columns 0] ? "west" : "east"}]
    set planned [expr {$column eq "west" ? "MY" : "R0"}]
    set orient [$sram getOrient]
    set edge [pin_edge $sram]
    set box [$sram getBBox]
    set step [expr {round(($pin_edge_keepout_um + 1.0) * $unit)}]
    set probe_x [expr {$edge eq "west" ? [$box xMin] - $step : [$box xMax] + $step}]
    set probe_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set facing [row_at $block $probe_x $probe_y]
    set half [expr {[$box xMax] <= $die_middle ? "west" : "east"}]
    set planned_half [expr {$replica eq "u_up" ? "west" : "east"}]
    result [expr {$orient eq $planned && $facing && $half eq $planned_half}] orientation \
      "[$sram getName] $column column of the $half half, $orient (planned $planned), pins face [expr {$facing ? "the channel" : "no rows"}] to the $edge"
  }
}

# scan chains
# A chain is traced from its scan input through buffers and delay cells
# (the input ports' HB cells) to a scan flop's SI, and from each QN to the
# next SI, to its scan output.
proc through_buffers {net} {
  set reached {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend reached [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUFx|HB[0-9]x)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend reached [list flop $inst]
      }
    }
  }
  return $reached
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set on_chain [dict create]
set lengths {}
set chain_faults {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$index\] missing"
    continue
  }
  set net [$port getNet]
  set length 0
  while 1 {
    set reached [through_buffers $net]
    if {[llength $reached] != 1} {
      lappend chain_faults "chain $index branches or breaks after $length flops"
      break
    }
    lassign [lindex $reached 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$index\]"} {
        lappend chain_faults "chain $index ends at $object"
      }
      break
    }
    if {[dict exists $on_chain $object]} {
      lappend chain_faults "chain $index loops at [$object getName]"
      break
    }
    dict set on_chain $object $index
    incr length
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend chain_faults "chain $index ends at [$object getName] without QN"
      break
    }
  }
  lappend lengths $length
}
set missing [expr {[llength $scan_flops] - [dict size $on_chain]}]
set balanced [expr {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}]
result [expr {[llength $chain_faults] == 0 && $missing == 0 && [llength $lengths] == $scan_chains && $balanced}] scan \
  "[llength $lengths] chains of $lengths flops, [llength $scan_flops] scan flops, $missing off every chain [lrange $chain_faults 0 4]"

set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
result [expr {[llength $plain] == 0}] scan-flops "[llength $plain] flops without scan [lrange $plain 0 4]"

# scan enable reaches every scan flop and clock gate
set enable_faults {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] && ![string match ICG* $master]} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  set driven 0
  if {$net ne "NULL"} {
    set driver $net
    for {set depth 0} {$depth < 64} {incr depth} {
      if {[llength [$driver getBTerms]] && [[lindex [$driver getBTerms] 0] getName] eq "scan_en"} {
        set driven 1
        break
      }
      set source NULL
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal]} {
          set source [$iterm getInst]
        }
      }
      if {$source eq "NULL" || ![regexp {^BUFx} [[$source getMaster] getName]]} {
        break
      }
      set driver [[$source findITerm A] getNet]
    }
  }
  if {!$driven} {
    lappend enable_faults [$inst getName]
  }
}
result [expr {[llength $enable_faults] == 0}] scan-enable \
  "[llength $enable_faults] scan flops or clock gates whose SE is not on scan_en [lrange $enable_faults 0 4]"

# routing layers
set tech [ord::get_db_tech]
set top_number [[$tech findLayer $max_routing_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getRoutingLevel] > $top_number} {
        lappend high "[$net getName] ([$layer getName])"
      }
    }
  }
}
result [expr {$max_routing_layer eq "M5" && [llength $high] == 0}] routing-layers \
  "flow's top layer $max_routing_layer, supply shapes above it: [lrange [lsort -unique $high] 0 4]"

# supply connections
# Every supply shape must reach the grid, and every cell and SRAM its supply
# pins.
foreach net {VDD VSS} {
  set error_file [file rootname $odb_file]_grid_$net.rpt
  file delete $error_file
  if {[catch {check_power_grid -net $net -error_file $error_file} connected]} {
    result 0 supply/$net "check_power_grid stopped: $connected"
  } elseif {$connected ne "1"} {
    result 0 supply/$net "unconnected shapes or pins, listed in $error_file"
  } else {
    result 1 supply/$net "all shapes and pins connected"
  }
}

puts [expr {$failures ? "FLOORPLAN CHECK FAIL ($failures)" : "FLOORPLAN CHECK PASS"}]
if {$failures} {
  exit 1
}
