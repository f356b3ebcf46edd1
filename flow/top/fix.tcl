# Spacing fix of lwaftr_top on the timing ECO's database, and the final
# database and DEF
#
# The own spacing check (scripts/check_spacing.py) reads the GDS of the ECO's
# database (eco.gds) and lists every gap under 18 nm on M1, M2 and M3 in
# eco_spacing.txt. Gaps that the router leaves between a signal wire and the
# M3 landing pad of a supply via stack (the M2 rail to M5 strap stacks of
# pdn.tcl: VIA23, an M3 pad, VIA34 and the M4 to M5 via) are cured here by
# removing that one stack: its rail stays tied to its net's straps at every
# other crossing, 4.32 um apart in the strips and 17.28 um in the spine's
# lane. A gap with no supply pad at it is left, and listed; the spacing check
# of the final GDS then fails on it.

source [file join [file dirname [info script]] setup.tcl]

set report_file $build_dir/eco_spacing.txt
if {![file exists $report_file]} {
  utl::error FLW 230 "Spacing fix: $report_file is missing."
}
set places {}
set complete 0
set fh [open $report_file]
while {[gets $fh line] >= 0} {
  if {[string match "# complete:*" $line]} {
    set complete 1
    continue
  }
  # LAYER X Y gap G nm edges A B nm box LEFT BOTTOM RIGHT TOP
  if {[llength $line] != 15 || [lindex $line 10] ne "box"} {
    utl::error FLW 231 "Spacing fix: unparsed line in $report_file: $line"
  }
  lappend places [list [lindex $line 0] [lindex $line 1] [lindex $line 2] [lindex $line 4] \
    {*}[lrange $line 11 14]]
}
close $fh
if {!$complete} {
  utl::error FLW 232 "Spacing fix: $report_file does not say that every layer was measured."
}

read_db $build_dir/eco.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# layer of each via, bottom and top, by routing level
proc via_levels {sbox} {
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  return [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
}

proc boxes_touch {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

# M3 pads of the supply stacks: non-via M3 boxes of VDD and VSS
set m3_level [[$tech findLayer M3] getRoutingLevel]
set pads {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getRoutingLevel] == $m3_level} {
        lappend pads [list $net_name $sbox [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
      }
    }
  }
}
utl::info FLW 233 "Spacing fix: [llength $places] gaps in the ECO's GDS, [llength $pads] supply pads on M3."

# Each gap on M3 whose marker box touches a supply pad (1 nm of slack for
# rounding) takes that pad's stack away: the pad, every via of its net
# between M2 and M5 that overlaps it, and any M4 box of its net there.
set fixed {}
set left {}
set done [dict create]
foreach place $places {
  lassign $place layer x y gap left_um bottom_um right_um top_um
  if {$layer ne "M3"} {
    lappend left $place
    continue
  }
  set marker [list [expr {[ord::microns_to_dbu $left_um] - 1}] [expr {[ord::microns_to_dbu $bottom_um] - 1}] \
    [expr {[ord::microns_to_dbu $right_um] + 1}] [expr {[ord::microns_to_dbu $top_um] + 1}]]
  set hit ""
  foreach pad $pads {
    if {[boxes_touch [lindex $pad 2] $marker]} {
      set hit $pad
      break
    }
  }
  if {$hit eq ""} {
    lappend left $place
    continue
  }
  lassign $hit net_name pad_sbox pad_box
  if {[dict exists $done $pad_box]} {
    lappend fixed [list $place $net_name "same stack"]
    continue
  }
  dict set done $pad_box 1
  set removed 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {![boxes_touch $box $pad_box]} {
        continue
      }
      if {[$sbox isVia]} {
        lassign [via_levels $sbox] bottom top
        set keep [expr {$bottom < 2 || $top > 5}]
      } else {
        set level [[$sbox getTechLayer] getRoutingLevel]
        set keep [expr {$level != 3 && $level != 4}]
      }
      if {!$keep} {
        odb::dbSBox_destroy $sbox
        incr removed
      }
    }
  }
  lappend fixed [list $place $net_name "$removed shapes"]
  utl::info FLW 234 [format "Spacing fix: %s stack at (%.3f, %.3f) um removed (%d shapes) for the %.1f nm gap at (%s, %s)." \
    $net_name [ord::dbu_to_microns [lindex $pad_box 0]] [ord::dbu_to_microns [lindex $pad_box 1]] \
    $removed $gap $x $y]
}
foreach place $left {
  lassign $place layer x y gap
  utl::warn FLW 235 "Spacing fix: the $gap nm gap on $layer at ($x, $y) um has no supply pad at it and is left."
}
utl::info FLW 236 "Spacing fix: [llength $fixed] gaps at supply stacks, [dict size $done] stacks removed, [llength $left] gaps left."

write_db $build_dir/final.odb
write_def $build_dir/final.def
