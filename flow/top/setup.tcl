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
# Setup and hold are both timed at SS and at FF, and the repairs take each
# endpoint's worse corner. The SRAM views exist only at typical, so they
# stand in both corners under the SDC's 10% derate.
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
# Between the strips only the spine's lane has rows, but the resizer still
# puts repeaters on the long nets over the banks, and the legalizer gives up
# on cells beyond its reach of 27 um. Before every legalization each cell
# over the bank cluster outside the lane is therefore moved to the place
# that lengthens its nets and its move least: the lane, or either strip's
# edge at the same height. Only buffers and inverters may use the lane, so
# that logic stays in the strips. Wire length alone does not choose: a
# repeater's two-pin net is as short at the strip's edge as in the lane, and
# chosen by length and move, the repeaters that the global route's
# electrical repair put on the nets between the strips went to a strip's
# edge, where they split nothing; 100 pins stayed over the slew limit at the
# end of the global route, the worst at the far end of a 280 um net from the
# west strip's edge to the east strip's (run top-grt-clock). A repeater
# therefore goes where its longest net is shortest. The lane is filled in bins of 8 um, new cells up to
# ::lane_fill of a bin's area, and a bin that the resizer has filled beyond
# three quarters gives up its largest cells, since the legalizer failed on
# islands that full (run top-spine-islands). ::lane_fill is half of a bin
# up to the global route, which raises it for its electrical repair.
proc spine_lane {} {
  set xs {}
  set ys {}
  foreach row [[ord::get_db_block] getRows] {
    if {[string match *_island* [$row getName]]} {
      set box [$row getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}
}

# Half-perimeter of each of the cell's signal nets with the cell at x y
proc moved_net_lengths {inst x y} {
  set lengths {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set x0 $x
    set x1 $x
    set y0 $y
    set y1 $y
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      set box [[$other getInst] getBBox]
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      set x0 [expr {min($x0, $cx)}]
      set x1 [expr {max($x1, $cx)}]
      set y0 [expr {min($y0, $cy)}]
      set y1 [expr {max($y1, $cy)}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set x1 [expr {max($x1, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set y1 [expr {max($y1, [$box yMin])}]
    }
    lappend lengths [expr {($x1 - $x0) + ($y1 - $y0)}]
  }
  return $lengths
}

set ::lane_fill 0.5
proc clear_spine {} {
  set block [ord::get_db_block]
  lassign [spine_lane] lane_left lane_right lane_bottom lane_top
  set west [[[$block findInst u_bank0] getBBox] xMin]
  set east [[[$block findInst u_bank1] getBBox] xMax]
  set bottom_edge [[[$block findInst u_bank2] getBBox] yMin]
  set top_edge [[[$block findInst u_bank0] getBBox] yMax]
  set edge [ord::microns_to_dbu 1]
  set bin_width [ord::microns_to_dbu 8]
  set bins [expr {int(ceil(($lane_right - $lane_left) / double($bin_width)))}]
  set bin_area [expr {double($bin_width) * ($lane_top - $lane_bottom)}]
  for {set bin 0} {$bin < $bins} {incr bin} {
    set used($bin) 0.0
    set residents($bin) {}
  }

  set movers {}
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
    if {$x >= $lane_left && $x + [$box getDX] <= $lane_right && $y >= $lane_bottom && $y + [$box getDY] <= $lane_top} {
      set bin [expr {min($bins - 1, ($x - $lane_left) / $bin_width)}]
      set used($bin) [expr {$used($bin) + $area}]
      lappend residents($bin) [list $area $inst]
    } elseif {![$inst isFixed]} {
      lappend movers $inst
    }
  }

  for {set bin 0} {$bin < $bins} {incr bin} {
    foreach cell [lsort -real -decreasing -index 0 $residents($bin)] {
      if {$used($bin) <= 0.75 * $bin_area} {
        break
      }
      lassign $cell area inst
      if {[$inst isFixed] || [string match clock_* [$inst getName]]} {
        continue
      }
      set used($bin) [expr {$used($bin) - $area}]
      lappend movers $inst
    }
  }

  set to_lane 0
  set to_strips 0
  foreach inst $movers {
    set box [$inst getBBox]
    set width [$box getDX]
    set height [$box getDY]
    set x [$box xMin]
    set y [$box yMin]
    set area [expr {$width * double($height)}]
    set candidates [list strip [expr {$west - $edge - $width}] $y strip [expr {$east + $edge}] $y]
    if {[is_repeater $inst]} {
      set lane_x [expr {min(max($x, $lane_left), $lane_right - $width)}]
      set lane_y [expr {min(max($y, $lane_bottom), $lane_top - $height)}]
      set home [expr {min($bins - 1, ($lane_x - $lane_left) / $bin_width)}]
      foreach step {0 -1 1 -2 2 -3 3} {
        set bin [expr {$home + $step}]
        if {$bin < 0 || $bin >= $bins || $used($bin) + $area > $::lane_fill * $bin_area} {
          continue
        }
        if {$step != 0} {
          set lane_x [expr {min($lane_left + $bin * $bin_width + $bin_width / 2, $lane_right - $width)}]
        }
        lappend candidates $bin $lane_x $lane_y
        break
      }
    }
    # A repeater goes where its longest net is shortest, since it is there
    # to split a long wire, and among places within 10 um of that, where its
    # nets and its move add least.
    set best_cost inf
    set best_span inf
    set slack [ord::microns_to_dbu 10]
    foreach {bin new_x new_y} $candidates {
      set lengths [moved_net_lengths $inst $new_x $new_y]
      set cost [expr {[tcl::mathop::+ 0 {*}$lengths] + abs($new_x - $x) + abs($new_y - $y)}]
      set span [expr {[is_repeater $inst] && [llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
      if {$span < $best_span - $slack || ($span <= $best_span + $slack && $cost < $best_cost)} {
        set best_cost $cost
        set best_span [expr {min($span, $best_span)}]
        set best [list $bin $new_x $new_y]
      }
    }
    lassign $best bin new_x new_y
    if {$bin ne "strip"} {
      set used($bin) [expr {$used($bin) + $area}]
      incr to_lane
    } else {
      incr to_strips
    }
    $inst setLocation $new_x $new_y
  }
  utl::info FLW 230 "[llength $movers] cells moved off the bank cluster, $to_lane into the spine lane, $to_strips to the strips."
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
