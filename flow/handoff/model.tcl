# The slice's Liberty model in a wrapper, its ports against a zero budget as
# in the flat step ports, in OpenSTA

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] groups.tcl]

set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set session_dir $handoff_dir/compare/model_$corner
file delete -force $session_dir
file mkdir $session_dir

set model $handoff_dir/lwaftr_top/lwaftr_top_$corner.lib
need_file $model
read_liberty $model
set cell [get_lib_cells -quiet lwaftr_top_$corner/lwaftr_top]
if {$cell eq ""} {
  error "handoff: $model holds no cell lwaftr_top in library lwaftr_top_$corner"
}

# The wrapper takes its ports from the hand-off netlist's declarations.
set netlist $handoff_dir/lwaftr_top/lwaftr_top.v
need_file $netlist
set stream [open $netlist]
set declarations {}
set names {}
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend names $name
  } elseif {[regexp {^\s*wire\s} $line]} {
    break
  }
}
close $stream
# write_timing_model also lists the supply pins, as inputs without arcs.
set cell_ports [lsort -unique [lmap port [get_lib_pins lwaftr_top_$corner/lwaftr_top/*] {
  regsub {\[\d+\]$} [get_name $port] {}
}]]
set cell_ports [lsearch -all -inline -not -regexp $cell_ports {^(VDD|VSS)$}]
if {[lsort $names] ne $cell_ports} {
  error "handoff: the ports of $model and of $netlist differ"
}
set wrapper $session_dir/lwaftr_slice_model.v
set stream [open $wrapper w]
puts $stream "module lwaftr_slice_model ([join $names {, }]);"
puts $stream [join $declarations \n]
puts $stream "  lwaftr_top u_slice ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $wrapper
link_design lwaftr_slice_model

create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
check_setup_clean $session_dir/check_setup.rpt

set stream [open $session_dir/ports.txt.part w]
puts $stream "# model $corner, written by flow/handoff/model.tcl"
foreach {group direction names budget} $port_groups(lwaftr_top) {
  set filter [group_filter $direction $names]
  puts $stream [list group $group $direction [worst_slack max $filter] [worst_slack min $filter]]
}
close $stream
file rename -force $session_dir/ports.txt.part $session_dir/ports.txt
