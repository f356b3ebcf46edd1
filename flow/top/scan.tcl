# Scan chains of the top, through the banks' own chains

# Order flops from a start point to an end point: the flop nearest the end
# goes last, and the others follow a nearest-neighbour walk from the start.
proc walk_order {flops start end} {
  if {![llength $flops]} {
    return {}
  }
  set left {}
  foreach inst $flops {
    lappend left [list $inst {*}[scan_centre $inst]]
  }
  lassign [nearest $left $end] last
  set final [lindex $left $last]
  set left [lreplace $left $last $last]

  set order {}
  set point $start
  while {[llength $left]} {
    lassign [nearest $left $point] best
    lassign [lindex $left $best] inst x y
    lappend order $inst
    set point [list $x $y]
    set left [lreplace $left $best $best]
  }
  lappend order [lindex $final 0]
  return $order
}

# Index of the entry {inst x y} nearest to a point, by Manhattan distance.
proc nearest {entries point} {
  lassign $point x y
  set best 0
  set best_distance inf
  set index 0
  foreach entry $entries {
    set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

proc output_net {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $output connect $net
  }
  return $net
}

# Thread flops from a net into a sink. Returns the net that ends the segment.
proc thread_segment {flops from} {
  set net $from
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  return $net
}

# Buffers that placement put between a port and a bank scan pin. Timing-driven
# placement buffers the RTL's direct port-to-bank scan nets; left in, they
# would drive the output port beside the new chain and keep dead loads on the
# input port. Returns the buffers from the port's side inward.
proc port_buffers {bank_pin} {
  set buffers {}
  set net [$bank_pin getNet]
  if {[$bank_pin isOutputSignal]} {
    # follow the loads outward to the port
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
      set next NULL
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
          lappend buffers $inst
          set next [[$inst findITerm Y] getNet]
        }
      }
      set net $next
    }
  } else {
    # follow the drivers back to the port
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
      set next NULL
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
          lappend buffers $inst
          set next [[$inst findITerm A] getNet]
        }
      }
      set net $next
    }
  }
  return $buffers
}

proc remove_port_buffers {bank_pin} {
  set nets {}
  foreach inst [port_buffers $bank_pin] {
    lappend nets [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
  }
  foreach net [lsort -unique $nets] {
    if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  return [llength $nets]
}

# Top chain i runs scan_in[i], the top's west flops, bank chains 2j and 2j+1
# of bank i/4 (j = i%4, wired so in the RTL), the top's east flops, scan_out[i].
# Flops are split at the die's vertical centre line and cut into 16 bands by
# height on each side, the northern bands going to the northern banks.
proc stitch_top_chains {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set west {}
  set east {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [scan_centre $inst] x y
    if {$x < $middle} {
      lappend west [list $inst $y]
    } else {
      lappend east [list $inst $y]
    }
  }
  set west [lmap entry [lsort -real -decreasing -index 1 $west] {lindex $entry 0}]
  set east [lmap entry [lsort -real -decreasing -index 1 $east] {lindex $entry 0}]

  set lengths {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set bank [$block findInst "u_bank[expr {$chain / 4}]"]
    set pair [expr {2 * ($chain % 4)}]
    set bank_in [$bank findITerm "scan_in\[$pair\]"]
    set bank_out [$bank findITerm "scan_out\[[expr {$pair + 1}]\]"]
    set port_in [$block findBTerm "scan_in\[$chain\]"]
    set port_out [$block findBTerm "scan_out\[$chain\]"]

    set first [expr {$chain * [llength $west] / 16}]
    set last [expr {($chain + 1) * [llength $west] / 16 - 1}]
    set before [walk_order [lrange $west $first $last] [scan_centre $port_in] [scan_centre $bank_in]]
    set first [expr {$chain * [llength $east] / 16}]
    set last [expr {($chain + 1) * [llength $east] / 16 - 1}]
    set after [walk_order [lrange $east $first $last] [scan_centre $bank_out] [scan_centre $port_out]]

    remove_port_buffers $bank_in
    remove_port_buffers $bank_out

    # before the bank
    set from [$port_in getNet]
    $bank_in disconnect
    $bank_in connect [thread_segment $before $from]

    # after the bank
    # A buffer drives the port, so the last flop's own net keeps only its functional load.
    if {[llength $after]} {
      set port_net [$port_out getNet]
      $bank_out disconnect
      set bank_net [odb::dbNet_create $block "scan_bank_out_$chain"]
      $bank_out connect $bank_net
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
      [$buffer findITerm A] connect [thread_segment $after $bank_net]
      [$buffer findITerm Y] connect $port_net
      lassign [scan_centre $port_out] x y
      $buffer setLocation [expr {min($x, [$die xMax] - [[$buffer getMaster] getWidth])}] $y
      $buffer setPlacementStatus PLACED
    }
    lappend lengths [expr {[llength $before] + [llength $after]}]
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  utl::report "Scan stitching: top flops per chain $lengths"
}
