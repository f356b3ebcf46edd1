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

# tree
estimate_parasitics -placement
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -dont_use_dummy_load
set_propagated_clock [all_clocks]
repair_clock_nets
detailed_placement

# SRAM clock buffers
# Each SRAM clock pin gets a buffer beside it, fed from the last ungated tree
# net whose driver is closest to the pin.
proc is_tree_cell {inst} {
  return [regexp {^(BUF|INV|CLKBUF)} [[$inst getMaster] getName]]
}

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
    } elseif {[regexp {^(SDFH|DFF|ICG)} [[$inst getMaster] getName]]} {
      lappend leaves $net
    }
  }
}

set sram_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach pin $sram_clocks {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach net [lsort -unique $leaves] {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [$driver getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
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
  utl::info FLW 202 [format "%s/%s clock from %s, %.1f um from that net's driver." \
    [$sram getName] [[$pin getMTerm] getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}
detailed_placement

# bank clock feed
# A bank's flops see its clock pin's arrival plus the view's insertion
# delay, about 440 ps at SS, while the top's own flops sit near 530 ps. The
# banks' pins must therefore be clocked early, about 90 ps after the port,
# which no net deep in the tree gives near the east banks. They get a feed
# of their own instead: a buffer at the clock port drives one buffer beside
# each bank's clock pin along the spine.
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

set feed_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set feed [odb::dbInst_create $block $feed_master bank_clock_feed]
set feed_net [odb::dbNet_create $block bank_clock_feed_net]
$feed_net setSigType CLOCK
[$feed findITerm A] connect $clock_net
[$feed findITerm Y] connect $feed_net
set port_box [[$block findBTerm clk] getBBox]
$feed setLocation [expr {[$port_box xMax] + [ord::microns_to_dbu 2]}] [$port_box yMin]
$feed setPlacementStatus PLACED

set bank_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
foreach pin $bank_clocks {
  lassign [$pin getAvgXY] found pin_x pin_y
  set bank [$pin getInst]
  set name [$bank getName]_clock
  set buffer [odb::dbInst_create $block $bank_buffer $name]
  set branch [odb::dbNet_create $block ${name}_net]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $branch
  $pin connect $branch
  $buffer setLocation [expr {$pin_x - [$bank_buffer getWidth] / 2}] $pin_y
  $buffer setPlacementStatus PLACED
}
detailed_placement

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
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 20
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
