# Libraries, corners and wire models for the top's OpenROAD stages

set project_dir [file normalize [file join [file dirname [info script]] .. ..]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
# the shared corner procedures (extraction) read the kit from ::kit_dir
set ::kit_dir $platform_dir
set bank_views [expr {[info exists ::env(BANK_VIEWS)] ? $::env(BANK_VIEWS) : "$project_dir/views/lwaftr_bank"}]
set_thread_count 4

# Physical views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_2048x39.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_lef $bank_views/lwaftr_bank.lef

# Timing views
source $platform_dir/liberty_suppressions.tcl
# Hold is judged at FF and setup at SS. The SRAM views exist only at typical,
# so they stand in both corners under the SDC's 10% derate.
define_corners ss ff
set corner_tags {ss SS ff FF}
foreach {corner tag} $corner_tags {
  foreach vt {LVT RVT SLVT} {
    foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                    OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                    SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_$file
    }
  }
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram7_2048x39.lib
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeregfile_64x64.lib
  read_liberty -corner $corner $bank_views/lwaftr_bank_$tag.lib
}

# Bank clock insertion delay, from the view's clock tree path
proc view_insertion_delay {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> delay]} {
    error "no max_clock_tree_path in $file"
  }
  return $delay
}

# Legalization
# The spine has rows only in its islands, and the banks none at all, but the
# resizer still puts repeaters on the long nets over them. Each cell that
# stands over the bank cluster outside an island is moved first into the
# nearest island, or to the nearest strip's edge, since the legalizer gives
# up on cells beyond its reach of 27 um.
proc spine_islands {} {
  set block [ord::get_db_block]
  set south [[[$block findInst u_bank2] getBBox] yMax]
  set north [[[$block findInst u_bank0] getBBox] yMin]
  set islands {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $south && [$box yMax] <= $north} {
      set key [list [$box xMin] [$box xMax]]
      if {![dict exists $islands $key]} {
        dict set islands $key [list [$box yMin] [$box yMax]]
      } else {
        lassign [dict get $islands $key] bottom top
        dict set islands $key [list [expr {min($bottom, [$box yMin])}] [expr {max($top, [$box yMax])}]]
      }
    }
  }
  return [list $south $north $islands]
}

proc clear_spine {} {
  set block [ord::get_db_block]
  lassign [spine_islands] south north islands
  set west [[[$block findInst u_bank0] getBBox] xMin]
  set east [[[$block findInst u_bank1] getBBox] xMax]
  set bottom_edge [[[$block findInst u_bank2] getBBox] yMin]
  set top_edge [[[$block findInst u_bank0] getBBox] yMax]
  set edge [ord::microns_to_dbu 1]

  # New cells fill an island up to half its area, and the rest go to the
  # strips. An island that the resizer has filled beyond three quarters
  # gives up its largest cells, since the legalizer failed on islands that
  # full.
  set free {}
  set spare {}
  dict for {span rows} $islands {
    lassign $span left right
    lassign $rows bottom top
    set area [expr {($right - $left) * double($top - $bottom)}]
    dict set free $span [expr {0.5 * $area}]
    dict set spare $span [expr {0.25 * $area}]
  }
  set movers {}
  set residents {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    if {$y < $bottom_edge || $y >= $top_edge || $x < $west || $x >= $east} {
      continue
    }
    set area [expr {[$box getDX] * double([$box getDY])}]
    set home ""
    dict for {span rows} $islands {
      lassign $span left right
      lassign $rows bottom top
      if {$x >= $left && $x + [$box getDX] <= $right && $y >= $bottom && $y + [$box getDY] <= $top} {
        set home $span
        break
      }
    }
    if {$home ne ""} {
      dict set free $home [expr {[dict get $free $home] - $area}]
      dict lappend residents $home [list $area $inst]
    } elseif {![$inst isFixed]} {
      lappend movers $inst
    }
  }

  dict for {span cells} $residents {
    foreach cell [lsort -real -decreasing -index 0 $cells] {
      if {[dict get $free $span] + [dict get $spare $span] >= 0} {
        break
      }
      lassign $cell area inst
      if {[$inst isFixed] || [string match clock_* [$inst getName]]} {
        continue
      }
      dict set free $span [expr {[dict get $free $span] + $area}]
      lappend movers $inst
    }
  }

  set moved 0
  foreach inst $movers {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set area [expr {[$box getDX] * double([$box getDY])}]
    set best_distance [expr {min($x - $west, $east - $x)}]
    set best [list [expr {$x - $west < $east - $x ? $west - $edge - [$box getDX] : $east + $edge}] $y]
    set best_span ""
    dict for {span rows} $islands {
      if {[dict get $free $span] < $area} {
        continue
      }
      lassign $span left right
      lassign $rows bottom top
      set new_x [expr {min(max($x, $left), $right - [$box getDX])}]
      set new_y [expr {min(max($y, $bottom), $top - [$box getDY])}]
      set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $new_x $new_y]
        set best_span $span
      }
    }
    if {$best_span ne ""} {
      dict set free $best_span [expr {[dict get $free $best_span] - $area}]
    }
    $inst setLocation {*}$best
    incr moved
  }
  utl::info FLW 230 "$moved cells moved off the bank cluster."
}

rename detailed_placement stock_detailed_placement
proc detailed_placement {args} {
  clear_spine
  stock_detailed_placement {*}$args
}

# Parasitic estimates
proc set_top_wire_rc {} {
  source $::platform_dir/setRC.tcl
  # The platform's clock estimate assumes thin layers; the tree runs on M5.
  set_wire_rc -clock -layer M5
}

# Cell choices
# DFFHQx4 has no scan twin and the x1p/xp cells crowd pin access.
set top_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}
set tie_low TIELOx1_ASAP7_75t_L
set tie_high TIEHIx1_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L

# Result and report folders
set build_dir [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "$project_dir/build/top"}]
set reports_dir $build_dir/reports
file mkdir $reports_dir
