# Vt mix, bank utilization and top channels on the final databases

set bank_odb build/bank/final.odb
if {[info exists ::env(TARGETS_BANK_ODB)]} {
  set bank_odb $::env(TARGETS_BANK_ODB)
}
set top_odb build/top/final.odb
if {[info exists ::env(TARGETS_TOP_ODB)]} {
  set top_odb $::env(TARGETS_TOP_ODB)
}

set slvt_limit_pct 25.0
set utilization_target 56.0
set utilization_tolerance 3.0
set channel_limit_um 10.0

# A gap this wide or wider between a bank and an SRAM or the core edge is
# one of the top's logic strips (the west strip is planned at 20 um at
# least), not a channel, and is reported as such. Between two banks every
# gap is a channel.
set strip_min_um 20.0

set failures 0
proc result {passed name detail source} {
  global failures
  set word [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} {
    incr failures
  }
  puts "$word $name: $detail \[$source\]"
}

# Each level is read into its own database, so both can be open at once.
proc open_block {file} {
  if {![file isfile $file]} {
    error "no such database"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "the database holds no block"
  }
  return [$chip getBlock]
}

proc physical_only {master} {
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    return 1
  }
  if {[string match ENDCAP* [$master getType]]} {
    return 1
  }
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

# SLVT share
proc check_slvt {block level source} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [physical_only $master]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  if {$cells == 0} {
    result 0 slvt/$level "no standard cells found" $source
    return
  }
  set share [expr {100.0 * $slvt / $cells}]
  result [expr {$share <= $::slvt_limit_pct}] slvt/$level \
    [format "%d of %d standard cells are SLVT, %.2f%% (at most %.0f%%)" $slvt $cells $share $::slvt_limit_pct] $source
}

# Utilization is counted as the bank floorplan check counts it on the placed
# bank: cells, taps and macros over the core area. The final database also
# holds the filler and decap cells of the fill step, which that check never
# sees, so those are left out here.
proc check_utilization {block source} {
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set area 0.0
  set fill 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      incr fill
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]
  if {$core_area <= 0} {
    result 0 utilization/lwaftr_bank "the core area is empty" $source
    return
  }
  set utilization [expr {100.0 * $area / $core_area}]
  result [expr {abs($utilization - $::utilization_target) <= $::utilization_tolerance}] utilization/lwaftr_bank \
    [format "%.2f%% of the %.1f um2 core (cells, taps and macros; %d fill cells left out), target %.0f +/- %.0f" \
      $utilization $core_area $fill $::utilization_target $::utilization_tolerance] $source
}

# Length of the parts of interval {low high} not covered by the list of intervals
proc uncovered {low high covers} {
  set free 0
  set position $low
  foreach cover [lsort -real -index 0 $covers] {
    lassign $cover from to
    if {$to <= $position} {
      continue
    }
    if {$from > $position} {
      set free [expr {$free + min($from, $high) - $position}]
    }
    set position [expr {max($position, $to)}]
    if {$position >= $high} {
      break
    }
  }
  if {$position < $high} {
    set free [expr {$free + $high - $position}]
  }
  return $free
}

# Channels
# Every pair of objects (banks, the top's SRAMs, the four core edges) that
# face each other across a gap, with no third object covering all of the
# stretch where they face, gives one channel. Boxes are in um.
proc check_channels {block source} {
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / $unit}}]

  set objects {}
  set banks 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set kind [expr {[$master getName] eq "lwaftr_bank" ? "bank" : "sram"}]
    if {$kind eq "bank"} {
      incr banks
    }
    lappend objects [list [string map {\\ {}} [$inst getName]] $kind \
      [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] \
      [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]]
  }
  if {$banks != 4} {
    result 0 channels "found $banks instances of lwaftr_bank, planned 4" $source
    return
  }

  # The core edges as thin boxes just outside the core
  lassign $core_box core_x1 core_y1 core_x2 core_y2
  lappend objects [list "core west edge" edge [expr {$core_x1 - 1}] $core_y1 $core_x1 $core_y2]
  lappend objects [list "core east edge" edge $core_x2 $core_y1 [expr {$core_x2 + 1}] $core_y2]
  lappend objects [list "core south edge" edge $core_x1 [expr {$core_y1 - 1}] $core_x2 $core_y1]
  lappend objects [list "core north edge" edge $core_x1 $core_y2 $core_x2 [expr {$core_y2 + 1}]]

  set count 0
  foreach first $objects {
    lassign $first first_name first_kind
    if {$first_kind ne "bank"} {
      continue
    }
    foreach second $objects {
      lassign $second second_name second_kind
      if {$second_name eq $first_name} {
        continue
      }
      # Each pair of banks is taken once.
      if {$second_kind eq "bank" && [string compare $second_name $first_name] < 0} {
        continue
      }
      lassign [lrange $first 2 5] ax1 ay1 ax2 ay2
      lassign [lrange $second 2 5] bx1 by1 bx2 by2
      set gap_x [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
      set gap_y [expr {max($by1 - $ay2, $ay1 - $by2)}]
      if {$gap_x < -1e-6 && $gap_y < -1e-6} {
        result 0 channel/$first_name/$second_name "the two overlap" $source
        incr count
        continue
      }

      # Facing across x (side by side) or across y (one above the other)
      if {$gap_x >= -1e-6 && $gap_y < -1e-6} {
        set gap $gap_x
        set low [expr {max($ay1, $by1)}]
        set high [expr {min($ay2, $by2)}]
        set gap_low [expr {min($ax2, $bx2)}]
        set gap_high [expr {max($ax1, $bx1)}]
        set across x
      } elseif {$gap_y >= -1e-6 && $gap_x < -1e-6} {
        set gap $gap_y
        set low [expr {max($ax1, $bx1)}]
        set high [expr {min($ax2, $bx2)}]
        set gap_low [expr {min($ay2, $by2)}]
        set gap_high [expr {max($ay1, $by1)}]
        set across y
      } else {
        continue
      }

      # Objects standing in the gap hide the part of the facing stretch that they cover.
      set covers {}
      foreach third $objects {
        if {[lindex $third 0] in [list $first_name $second_name]} {
          continue
        }
        lassign [lrange $third 2 5] cx1 cy1 cx2 cy2
        if {$across eq "x" && $cx2 > $gap_low && $cx1 < $gap_high} {
          lappend covers [list $cy1 $cy2]
        } elseif {$across eq "y" && $cy2 > $gap_low && $cy1 < $gap_high} {
          lappend covers [list $cx1 $cx2]
        }
      }
      set facing [uncovered $low $high $covers]
      if {$facing <= 1e-6} {
        continue
      }

      incr count
      set gap [expr {max($gap, 0.0)}]
      set name "channel/$first_name/$second_name"
      if {$second_kind ne "bank" && $gap >= $::strip_min_um} {
        result 1 $name [format "%.2f um, facing over %.1f um, is a logic strip (%.0f um or wider), not a channel" \
          $gap $facing $::strip_min_um] $source
      } else {
        result [expr {$gap <= $::channel_limit_um + 1e-6}] $name \
          [format "%.2f um (at most %.0f), facing over %.1f um" $gap $::channel_limit_um $facing] $source
      }
    }
  }
  if {$count == 0} {
    result 0 channels "no gap around any bank was found" $source
  }
}

# bank
if {[catch {set bank_block [open_block $bank_odb]} message]} {
  result 0 slvt/lwaftr_bank "cannot read the database: $message" $bank_odb
  result 0 utilization/lwaftr_bank "cannot read the database: $message" $bank_odb
} else {
  check_slvt $bank_block lwaftr_bank $bank_odb
  check_utilization $bank_block $bank_odb
}

# top
if {[catch {set top_block [open_block $top_odb]} message]} {
  result 0 slvt/lwaftr_top "cannot read the database: $message" $top_odb
  result 0 channels "cannot read the database: $message" $top_odb
} else {
  check_slvt $top_block lwaftr_top $top_odb
  check_channels $top_block $top_odb
}

puts [expr {$failures ? "TARGETS CHECK FAIL ($failures)" : "TARGETS CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
