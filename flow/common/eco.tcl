# Timing ECO on a routed database: Vt swaps along the paths that still miss
# setup. A swap between the kit's flavours keeps the cell's outline and pins,
# so the wires stay as routed and only the GDS changes.

proc faster_master {master} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem flavour]} {
    return ""
  }
  set db [ord::get_db]
  set next [expr {$flavour eq "R" ? "L" : "SL"}]
  set faster [$db findMaster ${stem}$next]
  if {$faster eq "NULL" || [$faster getWidth] != [$master getWidth]} {
    return ""
  }
  return $faster
}

# Swap every cell on the worst path to each failing setup endpoint at the
# slow corner one flavour faster, for at most the given rounds. Returns the
# number of swaps.
proc eco_vt_swaps {corner rounds} {
  set swaps 0
  for {set round 0} {$round < $rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -corner $corner -slack_max 0 \
      -group_path_count 10000 -endpoint_path_count 1]
    if {![llength $ends]} {
      break
    }
    set round_swaps 0
    foreach end $ends {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
          continue
        }
        set inst [sta::sta_to_db_inst $cell]
        set faster [faster_master [$inst getMaster]]
        if {$faster ne ""} {
          $inst swapMaster $faster
          incr round_swaps
        }
      }
    }
    utl::info FLW 151 "ECO round [expr {$round + 1}]: [llength $ends] failing endpoints, $round_swaps swaps."
    incr swaps $round_swaps
    if {!$round_swaps} {
      break
    }
  }
  return $swaps
}

proc slower_master {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> stem flavour]} {
    return ""
  }
  set db [ord::get_db]
  set next [expr {$flavour eq "SL" ? "L" : "R"}]
  set slower [$db findMaster ${stem}$next]
  if {$slower eq "NULL" || [$slower getWidth] != [$master getWidth]} {
    return ""
  }
  return $slower
}

# Swap cells on the worst path to each hold endpoint under the target at any
# of the given corners one flavour slower, where the setup slack at the
# cell's output stays above the given margin, for at most the given rounds.
# Returns the number of swaps.
proc eco_hold_vt_swaps {corners target setup_margin rounds} {
  set swaps 0
  for {set round 0} {$round < $rounds} {incr round} {
    # Slack queries and the next corner's search drop the path ends, and a
    # swap can drop pins, so each path's output pins are collected at once
    # and the cells chosen before any swap.
    set paths {}
    foreach corner $corners {
      set ends [find_timing_paths -path_delay min -corner $corner -slack_max $target \
        -group_path_count 10000 -endpoint_path_count 1]
      foreach end $ends {
        set outputs {}
        foreach point [get_property $end points] {
          set pin [get_property $point pin]
          if {[get_property $pin direction] eq "output"} {
            lappend outputs $pin
          }
        }
        lappend paths $outputs
      }
    }
    if {![llength $paths]} {
      break
    }
    set chosen [dict create]
    foreach outputs $paths {
      foreach pin $outputs {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[get_property $pin slack_max] >= $setup_margin && [slower_master [$inst getMaster]] ne ""} {
          dict set chosen [$inst getName] 1
          break
        }
      }
    }
    set block [ord::get_db_block]
    set round_swaps 0
    foreach name [dict keys $chosen] {
      set inst [$block findInst $name]
      $inst swapMaster [slower_master [$inst getMaster]]
      incr round_swaps
    }
    utl::info FLW 152 "Hold ECO round [expr {$round + 1}]: [llength $paths] endpoints under $target ps, $round_swaps swaps."
    incr swaps $round_swaps
    if {!$round_swaps} {
      break
    }
  }
  return $swaps
}
