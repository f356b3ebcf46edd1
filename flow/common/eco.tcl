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
