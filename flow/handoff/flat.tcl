# Flat timing of the slice from the hand-off netlists and parasitics, in
# OpenSTA: the bank budgets at each instance with the worst path of each
# crossing (step budgets), or the ports against a zero budget for the model
# check (step ports)

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] groups.tcl]

set step $::env(HANDOFF_STEP)
set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
switch -- $step {
  budgets {
    set mode $::env(HANDOFF_MODE)
    set session_dir $handoff_dir/flat/${mode}_$corner
  }
  ports {
    set session_dir $handoff_dir/compare/flat_$corner
  }
  default {
    error "handoff: HANDOFF_STEP is $step, not budgets or ports"
  }
}
file delete -force $session_dir
file mkdir $session_dir

# Kit and both levels' netlists
read_kit_liberty $corner {fakeram_256x128 fakeram7_2048x39 fakeregfile_64x64} "" $session_dir/liberty
foreach level {lwaftr_bank lwaftr_top} {
  need_file $handoff_dir/$level/$level.v
  read_verilog $handoff_dir/$level/$level.v
}
link_design lwaftr_top

foreach bank $banks {
  set inst [get_cells -quiet $bank]
  if {$inst eq "" || [$inst is_leaf] || [get_property $inst ref_name] ne "lwaftr_bank"} {
    error "handoff: $bank is not linked to the bank netlist"
  }
}
set boxes {}
foreach inst [get_cells -hierarchical *] {
  if {[$inst is_leaf] && [$inst liberty_cell] eq "NULL"} {
    lappend boxes [get_full_name $inst]
  }
}
if {[llength $boxes]} {
  error "handoff: [llength $boxes] instances have no timing view, such as [lrange $boxes 0 4]"
}

# Parasitics, the bank's for each instance
foreach level {lwaftr_bank lwaftr_top} {
  need_file $handoff_dir/$level/$level.spef
}
read_spef $handoff_dir/lwaftr_top/lwaftr_top.spef
foreach bank $banks {
  read_spef -path $bank $handoff_dir/lwaftr_bank/lwaftr_bank.spef
}
check_annotation "the hand-off SPEF of both levels"

# Ports against a zero budget
# Every port is timed from or to the ideal clock edge, with no driver, load,
# uncertainty or derate, as the models are written. The scan enable stays
# free, as in the models.
if {$step eq "ports"} {
  create_clock -name clk -period 1000 [get_ports clk]
  set_propagated_clock [all_clocks]
  set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
  set_output_delay 0 -clock clk [all_outputs]
  check_setup_clean $session_dir/check_setup.rpt

  set stream [open $session_dir/ports.txt.part w]
  puts $stream "# flat $corner, written by flow/handoff/flat.tcl"
  foreach {group direction names budget} $port_groups(lwaftr_top) {
    set filter [group_filter $direction $names]
    puts $stream [list group $group $direction [worst_slack max $filter] [worst_slack min $filter]]
  }
  close $stream
  file rename -force $session_dir/ports.txt.part $session_dir/ports.txt
  exit 0
}

# Constraints of the mode, as the slice's user applies them
need_file $handoff_dir/lwaftr_top/lwaftr_top_$mode.sdc
read_sdc $handoff_dir/lwaftr_top/lwaftr_top_$mode.sdc

# The top's constraints derate only the top's own macros. The bank's SRAMs
# have a typical view as well and get the bank constraints' 10%.
set bank_srams [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early 0.90 $bank_srams
set_timing_derate -cell_delay -late 1.10 $bank_srams
check_setup_clean $session_dir/check_setup.rpt

# Top ports, bank ports at each instance, and the worst path of each crossing
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 1
set paths_file $session_dir/crossing_paths.rpt
set stream [open $session_dir/budgets.txt.part w]
puts $stream "# flat $mode $corner, written by flow/handoff/flat.tcl"
foreach {group direction names budget} $port_groups(lwaftr_top) {
  set filter [group_filter $direction $names]
  puts $stream [list top $group $direction [worst_slack max $filter] [worst_slack min $filter]]
}
foreach bank $banks {
  foreach {group direction names budget} $port_groups(lwaftr_bank) {
    set filter [group_filter $direction $names $bank]
    puts $stream [list bank $bank $group $direction [worst_slack max $filter] [worst_slack min $filter]]
  }
  foreach {crossing names} {in {up_req_* dn_req_* wr_* rst_n} out {up_res_* dn_res_*}} {
    set filter [group_filter through $names $bank]
    foreach side {max min} {
      set path_end [lindex [find_timing_paths {*}$filter -path_delay $side -group_path_count 1 -sort_by_slack] 0]
      if {$path_end eq ""} {
        puts $stream [list path $bank $crossing $side none - -]
        continue
      }
      puts $stream [list path $bank $crossing $side [format %.1f [get_property $path_end slack]] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
      sta::redirect_file_append_begin $paths_file
      puts "\n### $bank $crossing, [expr {$side eq "max" ? "setup" : "hold"}]"
      sta::report_path_end $path_end
      sta::redirect_file_end
    }
  }
}
puts $stream [list all [worst_slack max {}] [worst_slack min {}]]
close $stream
file rename -force $session_dir/budgets.txt.part $session_dir/budgets.txt
