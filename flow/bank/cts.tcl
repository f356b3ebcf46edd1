# Bank partition clock tree

source flow/bank/settings.tcl
source flow/common/load.tcl

# corners
# Setup is repaired at SS and hold at FF in one session, so both corners'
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
# Their clock pins are taken off the clock net here and hung on the register
# tree once it is built.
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
# Left alone, the builder's upper branches join sinks in both channels, and
# their nets cross the middle SRAM columns, where no horizontal track is
# free below M5. Global routing then overflowed on them. Each channel gets a
# trunk buffer in the band below it instead, which takes every sink west or
# east of the die's centre line, so every net below the root stays in one
# channel. The builder buffers the root net to the two trunks again.
set sram_width [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram_256x128] getWidth]]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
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
set middle [ord::microns_to_dbu [expr {$die_width / 2}]]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $trunk(west) || $inst eq $trunk(east)} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set side [expr {$x < $middle ? "west" : "east"}]
  $iterm disconnect
  $iterm connect $trunk_net($side)
}
foreach side {west east} {
  utl::info FLW 136 "Clock trunk $side: [expr {[llength [$trunk_net($side) getITerms]] - 1}] sinks."
}
detailed_placement

# tree
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
estimate_parasitics -placement
repair_clock_inverters

# The builder's dummy loads stop it with CTS-0118, since it finds no layout
# for the inverter that it picks, so they are left out.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -dont_use_dummy_load
set_propagated_clock [all_clocks]
repair_clock_nets
detailed_placement

# SRAM clock buffers
# Nearly every flop sits behind a clock gate, so the ungated tree ends at the
# gates' clock pins. Each SRAM gets its own buffer beside its clock pin, fed
# from the last ungated net whose driver is closest to that pin. The buffer
# stands in for the gate's delay, which keeps the SRAM near its flops. Picking
# by the nearest sink instead once took a net that crossed an SRAM column, and
# the SRAM's clock came 250 ps late after global routing.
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
  set name [string map {. _ \\ {} [ _ ] _} [$sram getName]]_clock
  set buffer [odb::dbInst_create $block $sram_buffer $name]
  set branch [odb::dbNet_create $block ${name}_net]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $branch
  $pin connect $branch
  $buffer setLocation [expr {$pin_x - [$sram_buffer getWidth]}] $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 131 [format "%s clock from %s, %.1f um from that net's driver." \
    [$sram getName] [$best getName] [ord::dbu_to_microns $best_distance]]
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

# Hold inside a block reads a few picoseconds worse in flat timing than
# alone, so the bank keeps 10 ps beyond the hold uncertainty.
set cts_hold_margin 10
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
