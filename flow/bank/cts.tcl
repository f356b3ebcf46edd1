# Bank partition clock tree

source flow/bank/settings.tcl
source flow/common/load.tcl

# corners
# Setup and hold are repaired at SS and FF in one session, so both corners'
# views are read here instead of through load_kit, which reads one.
read_db $bank_dir/placed.odb
define_corners SS FF
source $::kit_dir/liberty_suppressions.tcl
set lib_dir $::kit_dir/lib/NLDM
foreach corner {SS FF} {
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $bank_macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

read_sdc $bank_sdc
kit_dont_use
load_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# The platform estimates clock wires at 51 ohm/um, the figure of the lowest
# layers. The tree runs on M4 and M5, so it is estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the flops that launch their addresses and capture their data.
# Their clock pins are taken off the clock net here and get buffers of their
# own on the trunks below.
set clock_net [[$block findBTerm clk] getNet]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne $clock_net} {
      error "cts: [$inst getName] is not clocked from clk"
    }
    $pin disconnect
    lappend sram_clocks $pin
  }
}

# channel trunks
# The clock pin lies below the crossing strip, which has no rows, so the pin
# net is the root: it goes straight to one trunk buffer at the foot of each
# channel. A trunk drives its half's clock gates, one buffer for its half's
# ungated flops and a buffer beside each of its SRAMs' clock pins, so every
# branch has one cell below the trunk and then a subtree of the builder.
# The builder gets only those subtrees. Left with the whole tree, it put two
# levels above the trunks and up to four delay buffers on each path to
# balance the branches, 411 ps of insertion at SS (run bank-grid-row).
set sram_width [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram_256x128] getWidth]]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set middle [ord::microns_to_dbu [expr {$die_width / 2}]]
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set trunk_y [expr {$south_band_um / 2}]
set trunk_x(west) [expr {$sram_width + $channel_um / 2}]
set trunk_x(east) [expr {$die_width - $sram_width - $channel_um / 2}]
foreach side {west east} {
  set trunk($side) [odb::dbInst_create $block $trunk_master clock_trunk_$side]
  set trunk_net($side) [odb::dbNet_create $block clock_trunk_${side}_net]
  $trunk_net($side) setSigType CLOCK
  [$trunk($side) findITerm A] connect $clock_net
  [$trunk($side) findITerm Y] connect $trunk_net($side)
  $trunk($side) setLocation [ord::microns_to_dbu $trunk_x($side)] [ord::microns_to_dbu $trunk_y]
  $trunk($side) setPlacementStatus PLACED
}

proc clock_side {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [expr {$x < $::middle ? "west" : "east"}]
}

# ungated flops
set free_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
foreach side {west east} {
  set free($side) [odb::dbInst_create $block $free_master clock_free_$side]
  set free_net($side) [odb::dbNet_create $block clock_free_${side}_net]
  $free_net($side) setSigType CLOCK
  [$free($side) findITerm A] connect $trunk_net($side)
  [$free($side) findITerm Y] connect $free_net($side)
  set free_x($side) 0
  set free_y($side) 0
}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $trunk(west) || $inst eq $trunk(east)} {
    continue
  }
  set side [clock_side $iterm]
  $iterm disconnect
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $iterm connect $trunk_net($side)
  } else {
    $iterm connect $free_net($side)
    lassign [$iterm getAvgXY] found x y
    set free_x($side) [expr {$free_x($side) + $x}]
    set free_y($side) [expr {$free_y($side) + $y}]
  }
}
foreach side {west east} {
  set count [expr {[llength [$free_net($side) getITerms]] - 1}]
  $free($side) setLocation [expr {$free_x($side) / $count}] [expr {$free_y($side) / $count}]
  $free($side) setPlacementStatus PLACED
  utl::info FLW 136 "Clock trunk $side: [expr {[llength [$trunk_net($side) getITerms]] - 1}] gates and buffers, $count ungated flops."
}

# SRAM clock buffers
# Each SRAM gets a buffer beside its clock pin on its half's trunk, which
# stands in for a clock gate's delay.
set sram_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach pin $sram_clocks {
  lassign [$pin getAvgXY] found pin_x pin_y
  set sram [$pin getInst]
  set name [string map {. _ \\ {} [ _ ] _} [$sram getName]]_clock
  set buffer [odb::dbInst_create $block $sram_buffer $name]
  set branch [odb::dbNet_create $block ${name}_net]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $trunk_net([clock_side $pin])
  [$buffer findITerm Y] connect $branch
  $pin connect $branch
  $buffer setLocation [expr {$pin_x - [$sram_buffer getWidth]}] $pin_y
  $buffer setPlacementStatus PLACED
}
detailed_placement

# subtrees
set subtree_nets {}
foreach side {west east} {
  lappend subtree_nets $free_net($side)
  foreach iterm [$trunk_net($side) getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend subtree_nets [[$inst findITerm GCLK] getNet]
    }
  }
}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
estimate_parasitics -placement
repair_clock_inverters

# The builder's dummy loads stop it with CTS-0118, since it finds no layout
# for the inverter that it picks, so they are left out.
clock_tree_synthesis -clk_nets [lmap net $subtree_nets {$net getName}] \
  -root_buf $cts_root_buffer -buf_list $cts_buffers -dont_use_dummy_load
set_propagated_clock [all_clocks]
repair_clock_nets
detailed_placement

# branch balance
# The branches differ in their gate's load, their distance along the trunk
# and the depth of their subtree. Each branch that arrives early gets
# buffers ahead of its gate until its sinks' mean arrival at FF, where hold
# is closed, lies within half a buffer of the latest branch's.
proc is_tree_cell {inst} {
  return [regexp {^(BUF|INV|CLKBUF|ICG)} [[$inst getMaster] getName]]
}

proc branch_sinks {inst} {
  set sinks {}
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending cell]
    foreach pin [$cell getITerms] {
      if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
        continue
      }
      foreach far [[$pin getNet] getITerms] {
        if {[$far getIoType] ne "INPUT"} {
          continue
        }
        set next [$far getInst]
        if {[[$next getMaster] isBlock] || [regexp {^(SDFH|DFF)} [[$next getMaster] getName]]} {
          if {[[$far getMTerm] getName] in {CLK clk}} {
            lappend sinks [get_pins [$next getName]/[[$far getMTerm] getName]]
          }
        } elseif {[is_tree_cell $next]} {
          lappend pending $next
        }
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set total 0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_min_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set branches {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend branches [list $inst CLK [branch_sinks $inst]]
  } elseif {[string match clock_free_* $name] || [string match *_u_macro_clock $name]} {
    lappend branches [list $inst A [branch_sinks $inst]]
  }
}

# The target is the latest branch before any buffer, so that no branch
# needs more than it has. A branch gets one more buffer while it lies more
# than half a buffer's delay early.
set balance_buffer BUFx4_ASAP7_75t_L
set balance_count 0
estimate_parasitics -placement
set target 0
foreach branch $branches {
  lassign $branch head pin sinks
  set target [expr {max($target, [mean_arrival $sinks])}]
}
set step 10.0
for {set round 0} {$round < 10} {incr round} {
  set inserted 0
  set before {}
  foreach branch $branches {
    lassign $branch head pin sinks
    set arrival [mean_arrival $sinks]
    if {$target - $arrival > $step / 2} {
      set iterm [$head findITerm $pin]
      lassign [$iterm getAvgXY] found x y
      incr balance_count
      set name clock_balance_$balance_count
      insert_buffer -buffer_cell $balance_buffer -net [[$iterm getNet] getName] \
        -load_pins [get_pins [$head getName]/$pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $name -net_name ${name}_net
      lappend before $sinks $arrival
      incr inserted
    }
  }
  estimate_parasitics -placement
  if {!$inserted} {
    break
  }
  set added 0
  foreach {sinks arrival} $before {
    set added [expr {$added + [mean_arrival $sinks] - $arrival}]
  }
  set step [expr {$added / $inserted}]
  utl::info FLW 137 [format "Branch balance round %d: %d buffers of %.1f ps, target %.1f ps." \
    $round $inserted $step $target]
}
foreach branch $branches {
  lassign $branch head pin sinks
  utl::info FLW 138 [format "Branch %s: %d sinks, mean arrival %.1f ps." [$head getName] \
    [llength $sinks] [mean_arrival $sinks]]
}
detailed_placement

# port budgets after the tree
# The port delays count from the registers' mean clock arrival, which the
# functional constraints measure only once the tree is built.
set ::clock_tree_built 1
read_sdc $bank_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair
# The scan enable is released for hold repair, so that the shift paths from
# each QN to the next flop's SI are repaired too. The functional case
# analysis would leave them untimed, and they have no logic to delay them.
set cts_setup_margin 20

# Hold inside a block reads 4 to 6 ps worse in flat timing than alone, so
# the bank keeps 6 ps beyond the hold uncertainty.
set cts_hold_margin 6
set hold_buffers_before [llength [get_cells -quiet hold*]]
repair_timing -setup -setup_margin $cts_setup_margin
unset_case_analysis [get_ports scan_en]

# The kit's hold buffers (HB*xp67) are barred with the other xp cells, for
# pin access. They have two pins only, and each gives the delay of two or
# three plain buffers, so they are freed for hold repair alone. With plain
# buffers, 1,134 of them crowded the band and global routing overflowed there.
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $cts_hold_margin -setup_margin $cts_setup_margin \
  -max_buffer_percent 20
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $cts_setup_margin

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $bank_dir/cts.odb

# reports
estimate_parasitics -placement
set report_dir $bank_dir/reports
file mkdir $report_dir
report_clock_skew -digits 1 > $report_dir/cts_skew.rpt
report_clock_latency -digits 1 >> $report_dir/cts_skew.rpt
report_checks -path_delay max -corner SS -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $report_dir/cts_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > $report_dir/cts_hold.rpt
report_tns -max -digits 1
foreach {corner side} {SS max FF min SS min} {
  set slack [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]
  utl::info FLW 132 [format "Worst %s slack at %s %.1f ps." $side $corner $slack]
}

# clock arrivals at the flops and the SRAMs
# With two corners loaded, report_clock_skew sets the earliest FF arrival
# against the latest SS one, so the spread at each corner is reported here.
# The late arrival is the SS one and the early arrival the FF one.
foreach side {max min} {
  set times {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
    lappend times [get_property $pin arrival_${side}_rise]
  }
  set times [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  utl::info FLW 133 [format "Flop clock arrival %s: lowest %.1f, mean %.1f, highest %.1f ps." \
    $side [lindex $times 0] $mean [lindex $times end]]
  foreach pin $sram_clocks {
    set name "[[$pin getInst] getName]/clk"
    utl::info FLW 134 [format "SRAM clock arrival %s: %s %.1f ps." $side $name \
      [get_property [get_pins $name] arrival_${side}_rise]]
  }
}

set cells 0
set slvt 0
set cell_area 0
set macro_area 0
set hold_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
set core_area [expr {[[$block getCoreArea] area] / pow([$block getDbUnitsPerMicron], 2)}]
utl::info FLW 135 "Hold buffers [expr {$hold_buffers - $hold_buffers_before}], cells $cells."
utl::info FLW 121 [format "SLVT cells %d, %.1f%% of placed cells." $slvt [expr {100.0 * $slvt / $cells}]]
utl::info FLW 122 [format "Utilization %.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2)." \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
