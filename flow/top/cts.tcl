# Clock tree of lwaftr_top

source [file join [file dirname [info script]] setup.tcl]
source $project_dir/flow/top/reports.tcl

read_db $build_dir/placed.odb
read_sdc $project_dir/constraints/lwaftr_top_func.sdc
set_top_wire_rc
set_dont_use $top_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Macro clock pins
# The tree builder puts every macro and every clock gate on one macro tree
# and balances the banks by the insertion delay of their views (about
# 440 ps at SS). The gates then sat as late as the banks' flops, and the
# flops behind them up to 400 ps later than the free flops. So the SRAMs and
# the banks are taken off the net, the tree is built over the flops and the
# gates alone, and each macro is then hung on the tree where its clock
# arrives when its flops should.
set clock_net [[$block findBTerm clk] getNet]
set sram_clocks {}
set bank_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {[$pin getNet] eq $clock_net} {
      $pin disconnect
      if {[$master getName] eq "lwaftr_bank"} {
        lappend bank_clocks $pin
      } else {
        lappend sram_clocks $pin
      }
    }
  }
}
utl::info FLW 201 "[llength $sram_clocks] SRAM and [llength $bank_clocks] bank clock pins taken off the tree."

# clock gate split
# Nearly every flop sits behind a clock gate (6,742 of 7,447), two gates
# with 752 flops each. The builder hung each gate early on a subtree of its
# own, about 300 ps ahead of its flops, so enables from the configuration
# port missed setup by 160 ps and the free flops were delayed to match.
# Each gate is therefore cloned until no copy drives more than a group of
# flops lying together, which it can drive with one level of buffering.
set gate_group 32
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set keyed {}
  foreach sink $sinks {
    set xy [$sink getAvgXY]
    lappend keyed [list [lindex $xy $axis] $sink]
  }
  set sorted [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_sinks [lrange $sorted $half end] $limit]]
}

set gate_clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend sinks $iterm
    }
  }
  set groups [split_sinks $sinks $gate_group]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name [$gate getName]_split$index
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block ${name}_gclk]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign [$sink getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      $sink disconnect
      $sink connect $clone_net
    }
    $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $clone setPlacementStatus PLACED
    incr gate_clones
  }
}
utl::info FLW 209 "$gate_clones clock gate copies, at most $gate_group flops each."
detailed_placement

# The enables now fan out to every copy.
estimate_parasitics -placement
repair_design
detailed_placement

# strip trunks
# Built over the whole die, the tree's upper branches crossed the bank
# cluster, where no buffer can stand, and one branch of 207 flops came
# 380 ps after the rest. Each strip gets a trunk buffer at the spine's end
# instead, which takes every sink on its side of the die's centre line. The
# builder buffers the root net to the two trunks along the spine.
set banks [lmap name {u_bank0 u_bank1 u_bank2 u_bank3} {[$block findInst $name] getBBox}]
set cluster_west [[lindex $banks 0] xMin]
set cluster_east [[lindex $banks 1] xMax]
set spine_y [expr {([[lindex $banks 2] yMax] + [[lindex $banks 0] yMin]) / 2}]
set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set trunk_x(west) [expr {$cluster_west - [ord::microns_to_dbu 10]}]
set trunk_x(east) [expr {$cluster_east + [ord::microns_to_dbu 10]}]
foreach side {west east} {
  set trunk($side) [odb::dbInst_create $block $trunk_master clock_trunk_$side]
  set trunk_net($side) [odb::dbNet_create $block clock_trunk_${side}_net]
  $trunk_net($side) setSigType CLOCK
  [$trunk($side) findITerm A] connect $clock_net
  [$trunk($side) findITerm Y] connect $trunk_net($side)
  $trunk($side) setLocation $trunk_x($side) $spine_y
  $trunk($side) setPlacementStatus PLACED
}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $trunk(west) || $inst eq $trunk(east)} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set side [expr {$x < $die_centre ? "west" : "east"}]
  $iterm disconnect
  $iterm connect $trunk_net($side)
}
foreach side {west east} {
  utl::info FLW 207 "Clock trunk $side: [expr {[llength [$trunk_net($side) getITerms]] - 1}] sinks."
}
detailed_placement

# tree
estimate_parasitics -placement
repair_clock_inverters
# The builder's latency balancing padded every branch with 13 to 26 delay
# buffers (276 in all), to about 1 ns at SS. Under the 5% derate those
# unshared chains cost 40 ps of hold on almost every flop, and 7,145
# endpoints failed hold. It is turned off, and the subtree retaps below
# balance the branches instead.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -dont_use_dummy_load -no_insertion_delay
set_propagated_clock [all_clocks]
repair_clock_nets
detailed_placement

# SRAM clock buffers
# Each SRAM clock pin gets a buffer beside it, fed from the tree net that
# drives flops, within reach of the pin, whose clock is nearest to the flops'
# mean. Taken by distance alone, a shadow SRAM hung on the gates' upper tree
# and was clocked 360 ps before the flops that capture its data.
proc is_tree_cell {inst} {
  return [regexp {^(BUF|INV|CLKBUF)} [[$inst getMaster] getName]]
}

# Only nets of the free tree qualify: the SRAMs' clocks are ungated in the
# RTL, and a net behind a clock gate would stop an SRAM's clock whenever
# that gate is off. A first version walked through the gates too and hung
# all six SRAM clocks on gated nets; sign-off's equivalence check and the
# final netlist's simulations failed on it (run top-signoff).
set leaves {}
set pending [list $clock_net]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    if {[is_tree_cell $inst]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend pending [$pin getNet]
        }
      }
    } elseif {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
      lappend leaves $net
    }
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals {}
foreach clock_pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
  lappend arrivals [get_property $clock_pin arrival_max_rise]
}
set flop_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set sram_buffer_delay 25.0
set sram_reach [ord::microns_to_dbu 150]
set sram_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach pin $sram_clocks {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_error 1e18
  set best_distance 0
  foreach net [lsort -unique $leaves] {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [$driver getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance > $sram_reach} {
        continue
      }
      set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
      set error [expr {abs([get_property [get_pins $name] arrival_max_rise] + $sram_buffer_delay - $flop_mean)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "cts: no flop clock net within reach of [[$pin getInst] getName]"
  }
  set sram [$pin getInst]
  set name [string map {. _ \\ {} [ _ ] _} [$sram getName]]_[[$pin getMTerm] getName]_clock
  set buffer [odb::dbInst_create $block $sram_buffer $name]
  set branch [odb::dbNet_create $block ${name}_net]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $branch
  $pin connect $branch
  $buffer setLocation [expr {$pin_x - [$sram_buffer getWidth]}] $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 202 [format "%s/%s clock from %s, %.1f um from that net's driver, %.1f ps from the flops' mean." \
    [$sram getName] [[$pin getMTerm] getName] [$best getName] [ord::dbu_to_microns $best_distance] $best_error]
}
detailed_placement

# subtree retaps
# The builder balances the gated branches against the free ones coarsely.
# After it, one gate's 226 flops came at 698 ps at SS against a mean of
# 934 ps, and flops next to each other in a scan chain were 200 ps apart.
# Each gate, and each tree buffer that drives flops directly, is therefore
# moved to the free tree net within reach whose arrival shifts its flops'
# mean nearest to the mean of all flops.
proc flop_arrivals_below {net} {
  set times {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tree_cell $inst]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend pending [$pin getNet]
          }
        }
      } elseif {[regexp {^ICG} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend times [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
      }
    }
  }
  return $times
}

proc nets_below {net} {
  set nets {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [is_tree_cell $inst]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend pending [$pin getNet]
          }
        }
      }
    }
  }
  return $nets
}

proc pin_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}


set_propagated_clock [all_clocks]
estimate_parasitics -placement

set free_nets {}
set roots {}
set pending [list $clock_net]
while {[llength $pending]} {
  set pending [lassign $pending net]
  lappend free_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      lappend roots [list $iterm [[$inst findITerm GCLK] getNet]]
    } elseif {[is_tree_cell $inst]} {
      set output [[$inst findITerm Y] getNet]
      set drives_flops 0
      foreach load [$output getITerms] {
        if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
          set drives_flops 1
        }
      }
      if {$drives_flops} {
        lappend roots [list $iterm $output]
      }
      lappend pending $output
    }
  }
}

set all_times [flop_arrivals_below $clock_net]
set mean_all [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}]
set reach [ord::microns_to_dbu 60]
set retaps 0
foreach root $roots {
  lassign $root input output
  set times [flop_arrivals_below $output]
  if {![llength $times]} {
    continue
  }
  set shift [expr {$mean_all - [tcl::mathop::+ {*}$times] / [llength $times]}]
  if {abs($shift) < 30} {
    continue
  }
  set wanted [expr {[pin_arrival $input] + $shift}]
  lassign [$input getAvgXY] found pin_x pin_y
  set current [$input getNet]
  set below [nets_below $output]
  set best ""
  set best_error [expr {abs($shift)}]
  foreach net $free_nets {
    if {$net eq $current || $net in $below} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [$driver getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance > $reach} {
        continue
      }
      set error [expr {abs([pin_arrival $driver] - $wanted)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
  }
  if {$best ne ""} {
    $input disconnect
    $input connect $best
    incr retaps
  }
}

# Tree buffers left without a load are removed.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![is_tree_cell $inst]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    if {[llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      set removed 1
    }
  }
}
estimate_parasitics -placement
set times [lsort -real [flop_arrivals_below $clock_net]]
utl::info FLW 208 [format "%d subtrees moved; flop clock %.1f to %.1f ps at SS, mean %.1f (was %.1f)." \
  $retaps [lindex $times 0] [lindex $times end] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $mean_all]

# bank clock taps
# A bank's flops see its clock pin's arrival plus the view's insertion
# delay, about 440 ps at SS. Each bank pin gets a buffer beside it, fed from
# the net that brings its clock nearest to the top's mean flop arrival less
# that insertion delay: a tree net within reach of the pin, or a feed of its
# own from the clock port when the banks must be clocked earlier than any
# such net.
proc view_insertion_delay {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> delay]} {
    error "cts: no max_clock_tree_path in $file"
  }
  return $delay
}
set insertion [view_insertion_delay $bank_views/lwaftr_bank_SS.lib]

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set flop_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set target [expr {$flop_mean - $insertion}]
utl::info FLW 204 [format "Flop clock mean %.1f ps at SS, bank insertion %.1f ps, bank pin target %.1f ps." \
  $flop_mean $insertion $target]

set tree_nets {}
set pending [list $clock_net]
while {[llength $pending]} {
  set pending [lassign $pending net]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [is_tree_cell $inst]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend pending [$pin getNet]
        }
      }
    }
  }
}

set feed_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set feed [odb::dbInst_create $block $feed_master bank_clock_feed]
set feed_net [odb::dbNet_create $block bank_clock_feed_net]
$feed_net setSigType CLOCK
[$feed findITerm A] connect $clock_net
[$feed findITerm Y] connect $feed_net
set port_box [[$block findBTerm clk] getBBox]
$feed setLocation [expr {[$port_box xMax] + [ord::microns_to_dbu 2]}] [$port_box yMin]
$feed setPlacementStatus PLACED
estimate_parasitics -placement

# The buffer beside the pin and its wire come on top of the tap's arrival.
set buffer_delay 25.0
# The feed's estimate leaves out its own wire, so it is offered only to banks
# near the port. Offered to all, it took the east column's banks 200 um
# from the port, which came 110 ps after their target.
set bank_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set reach [ord::microns_to_dbu 150]
set feed_reach [ord::microns_to_dbu 120]
set feed_used 0
foreach pin $bank_clocks {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_error 1e18
  if {abs($pin_x - [$port_box xMax]) + abs($pin_y - [$port_box yMin]) <= $feed_reach} {
    set best $feed_net
    set best_error [expr {abs([get_property [get_pins bank_clock_feed/Y] arrival_max_rise] + $buffer_delay - $target)}]
  }
  foreach net $tree_nets {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [$driver getAvgXY] found x y
      if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} {
        continue
      }
      set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
      set error [expr {abs([get_property [get_pins $name] arrival_max_rise] + $buffer_delay - $target)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
  }
  if {$best eq $feed_net} {
    incr feed_used
  }
  set bank [$pin getInst]
  set name [$bank getName]_clock
  set buffer [odb::dbInst_create $block $bank_buffer $name]
  set branch [odb::dbNet_create $block ${name}_net]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $branch
  $pin connect $branch
  $buffer setLocation [expr {$pin_x - [$bank_buffer getWidth] / 2}] $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 205 [format "%s clock from %s, estimated %.1f ps from the target." \
    [$bank getName] [$best getName] $best_error]
}
if {!$feed_used} {
  odb::dbInst_destroy $feed
  odb::dbNet_destroy $feed_net
}
detailed_placement

# port budgets after the tree
set ::clock_tree_built 1
read_sdc $project_dir/constraints/lwaftr_top_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_top_stage cts_before_repair

# repair
# The scan enable is released for hold, so that the shift paths between
# chained flops and through the banks' scan ports are repaired too.
set setup_margin 20
set hold_margin 10
write_db $build_dir/cts_tree.odb
if {[info exists ::env(TOP_CTS_TREE_ONLY)]} {
  exit
}
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]

# The kit's hold buffers (HB*xp67) are barred with the other xp cells for pin
# access. Each gives the delay of two or three plain buffers, so they are
# freed for hold repair alone, as in the bank.
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 20
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/cts.odb

# reports
estimate_parasitics -placement
report_top_stage cts
report_clock_skew -digits 1 > $reports_dir/cts_skew.rpt
report_clock_latency -digits 1 >> $reports_dir/cts_skew.rpt
report_checks -path_delay max -corner ss -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $reports_dir/cts_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 > $reports_dir/cts_hold.rpt
foreach {corner side} {ss max ff min ss min} {
  set slack [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]
  utl::info FLW 203 [format "Worst %s slack at %s %.1f ps." $side $corner $slack]
}

foreach pin $bank_clocks {
  set name "[[$pin getInst] getName]/clk"
  utl::info FLW 206 [format "%s arrival %.1f ps at SS (target %.1f), %.1f ps at FF." $name \
    [get_property [get_pins $name] arrival_max_rise] $target [get_property [get_pins $name] arrival_min_rise]]
}
