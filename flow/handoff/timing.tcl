# One level's netlist, parasitics and constraints read back in OpenSTA at one
# mode and corner, with the slack at each port group

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] groups.tcl]

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set level_dir $handoff_dir/$level
set session_dir $handoff_dir/timing/${level}_${mode}_$corner
file delete -force $session_dir
file mkdir $session_dir

# Kit, and the bank by its own model at the top
read_kit_liberty $corner $level_macros($level) "" $session_dir/liberty
if {$level eq "lwaftr_top"} {
  need_file $handoff_dir/lwaftr_bank/lwaftr_bank_$corner.lib
  read_liberty $handoff_dir/lwaftr_bank/lwaftr_bank_$corner.lib
}
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  error "handoff: the time unit is [sta::unit_scale time] s, not 1 ps"
}

# Netlist
need_file $level_dir/$level.v
read_verilog $level_dir/$level.v
link_design $level

# Every instance must have a timing view.
set boxes {}
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL"} {
    lappend boxes [get_full_name $inst]
  }
}
if {[llength $boxes]} {
  error "handoff: [llength $boxes] instances have no timing view, such as [lrange $boxes 0 4]"
}

# Parasitics and constraints
need_file $level_dir/$level.spef
read_spef $level_dir/$level.spef
check_annotation $level_dir/$level.spef
need_file $level_dir/${level}_$mode.sdc
read_sdc $level_dir/${level}_$mode.sdc
check_setup_clean $session_dir/check_setup.rpt

# Slack at each port group, and of every path
set stream [open $session_dir/ports.txt.part w]
puts $stream "# [list $level $mode $corner], written by flow/handoff/timing.tcl"
foreach {group direction names budget} $port_groups($level) {
  set filter [group_filter $direction $names]
  puts $stream [list group $group $direction [worst_slack max $filter] [worst_slack min $filter]]
}
puts $stream [list all [worst_slack max {}] [worst_slack min {}]]
close $stream
file rename -force $session_dir/ports.txt.part $session_dir/ports.txt
puts "handoff: $level $mode $corner read back, worst setup [worst_slack max {}] ps, hold [worst_slack min {}] ps"
