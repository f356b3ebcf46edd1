# Port-budget reports and the model check, from the sections that the
# hand-off sessions write (tclsh)

source [file join [file dirname [info script]] groups.tcl]

set step [lindex $argv 0]
set handoff_dir $::env(HANDOFF_DIR)
set banks {u_bank0 u_bank1 u_bank2 u_bank3}

# Lines of a section, each a Tcl list whose first word is one of the keys
proc read_section {file keys} {
  if {![file isfile $file] || [file size $file] == 0} {
    error "handoff: $file is missing or empty"
  }
  set stream [open $file]
  set lines {}
  set number 0
  foreach line [split [string trim [read $stream]] \n] {
    incr number
    if {[string match "#*" $line]} continue
    if {![string is list $line] || [lindex $line 0] ni $keys} {
      error "handoff: $file line $number can't be parsed"
    }
    lappend lines $line
  }
  close $stream
  return $lines
}

# The row of a section whose words after the first are the given key
proc find_row {rows key} {
  set found {}
  foreach row $rows {
    if {[lrange $row 1 [llength $key]] eq $key} {
      lappend found $row
    }
  }
  if {[llength $found] != 1} {
    error "handoff: [llength $found] rows for [join $key { }]"
  }
  return [lindex $found 0]
}

proc slack_text {value} {
  if {$value eq "none"} {
    return "-"
  }
  if {![string is double -strict $value]} {
    error "handoff: slack $value is not a number"
  }
  return [format %.1f $value]
}

proc budget_text {budget mode} {
  if {[string match *% $budget]} {
    set period [expr {$mode eq "func" ? 1000 : 10000}]
    return [format "%.0f" [expr {[string trimright $budget %] * $period / 100.0}]]
  }
  return $budget
}

proc write_report {file lines} {
  set stream [open $file.part w]
  puts $stream [join $lines \n]
  close $stream
  file rename -force $file.part $file
  puts "handoff: wrote $file"
}

switch -- $step {
  compare {
    # The slice's model against flat timing, both at a zero budget
    set lines [list "Liberty model of lwaftr_top against flat timing, written by flow/handoff/report.tcl (make handoff)" ""]
    lappend lines "Each port group is timed from or to the ideal clock edge with no external delay, driver," \
      "load, uncertainty or derate, once on the flat netlists with their parasitics and once on the" \
      "model alone. Slack in ps, flat minus model in the last columns; a positive difference means" \
      "that the model is pessimistic." ""
    set worst 0.0
    foreach corner {SS FF} {
      set flat [read_section $handoff_dir/compare/flat_$corner/ports.txt group]
      set model [read_section $handoff_dir/compare/model_$corner/ports.txt group]
      if {[llength $flat] != [llength $model]} {
        error "handoff: the flat and model sections at $corner have different groups"
      }
      lappend lines "$corner" [format "  %-22s %9s %9s %9s %9s %9s %9s" group "flat su" "model su" "diff" "flat ho" "model ho" "diff"]
      foreach flat_row $flat model_row $model {
        lassign $flat_row - group direction flat_setup flat_hold
        lassign $model_row - model_group - model_setup model_hold
        if {$group ne $model_group} {
          error "handoff: group $group of the flat section meets $model_group of the model"
        }
        set row [format "  %-22s" "$group $direction"]
        foreach {flat_value model_value} [list $flat_setup $model_setup $flat_hold $model_hold] {
          if {($flat_value eq "none") != ($model_value eq "none")} {
            error "handoff: $group at $corner has a path in one view only"
          }
          set difference [expr {$flat_value eq "none" ? "-" : [format %.1f [expr {$flat_value - $model_value}]]}]
          if {$difference ne "-" && abs($difference) > abs($worst)} {
            set worst $difference
          }
          append row [format " %9s %9s %9s" [slack_text $flat_value] [slack_text $model_value] $difference]
        }
        lappend lines $row
      }
      lappend lines ""
    }
    lappend lines [format "largest difference %.1f ps" $worst]
    write_report $handoff_dir/compare/liberty_vs_flat.rpt $lines
  }

  budgets {
    set run $::env(HANDOFF_RUN)
    set report_dir $::env(HANDOFF_REPORTS)
    set source "Written by flow/handoff/report.tcl (make port-budgets) from $run."
    set sessions {func SS func FF shift SS shift FF}

    # Top: the slice alone with the banks' models, and flat
    set lines [list "lwaftr_top port budgets and the slack reached at each port group" $source \
      "Slack in ps: setup and hold, at the top with the banks' Liberty models and in flat timing." \
      "Scan budgets are 40% of the period." ""]
    foreach {mode corner} $sessions {
      set alone [read_section $handoff_dir/timing/lwaftr_top_${mode}_$corner/ports.txt {group all}]
      set flat [read_section $handoff_dir/flat/${mode}_$corner/budgets.txt {top bank path all}]
      lappend lines "$mode mode, $corner" \
        [format "  %-22s %7s %10s %10s %10s %10s" group budget "top su" "top ho" "flat su" "flat ho"]
      foreach {group direction names budget} $port_groups(lwaftr_top) {
        set row [find_row [lsearch -all -inline -index 0 $alone group] [list $group $direction]]
        set flat_row [find_row [lsearch -all -inline -index 0 $flat top] [list $group $direction]]
        lappend lines [format "  %-22s %7s %10s %10s %10s %10s" "$group $direction" [budget_text $budget $mode] \
          [slack_text [lindex $row 3]] [slack_text [lindex $row 4]] \
          [slack_text [lindex $flat_row 3]] [slack_text [lindex $flat_row 4]]]
      }
      set all [lsearch -inline -index 0 $alone all]
      set flat_all [lsearch -inline -index 0 $flat all]
      lappend lines [format "  %-22s %7s %10s %10s %10s %10s" "all paths" "" [slack_text [lindex $all 1]] \
        [slack_text [lindex $all 2]] [slack_text [lindex $flat_all 1]] [slack_text [lindex $flat_all 2]]] ""
    }
    write_report $report_dir/lwaftr_top_port_budgets.rpt [lrange $lines 0 end-1]

    # Bank: the bank alone against its budgets, and each instance in flat timing
    set lines [list "lwaftr_bank port budgets and the slack at each of the four instances" $source \
      "Slack in ps, setup/hold: the bank alone with its own constraints, and each instance in flat" \
      "timing through its pins of the group. Budgets are the time outside the bank." ""]
    foreach {mode corner} $sessions {
      set alone [read_section $handoff_dir/timing/lwaftr_bank_${mode}_$corner/ports.txt {group all}]
      set flat [read_section $handoff_dir/flat/${mode}_$corner/budgets.txt {top bank path all}]
      lappend lines "$mode mode, $corner" [format "  %-12s %6s %15s %15s %15s %15s %15s" \
        crossing budget "bank alone" {*}$banks]
      foreach {group direction names budget} $port_groups(lwaftr_bank) {
        set row [find_row [lsearch -all -inline -index 0 $alone group] [list $group $direction]]
        set cells [list "[slack_text [lindex $row 3]]/[slack_text [lindex $row 4]]"]
        foreach bank $banks {
          set flat_row [find_row [lsearch -all -inline -index 0 $flat bank] [list $bank $group $direction]]
          lappend cells "[slack_text [lindex $flat_row 4]]/[slack_text [lindex $flat_row 5]]"
        }
        lappend lines [format "  %-12s %6s %15s %15s %15s %15s %15s" "$group $direction" \
          [budget_text $budget $mode] {*}$cells]
      }
      lappend lines ""
    }
    write_report $report_dir/lwaftr_bank_port_budgets.rpt [lrange $lines 0 end-1]

    # Worst path of each crossing
    set lines [list "Worst path of each crossing between the top and a bank, in flat timing" $source \
      "Slack in ps. The full paths are in build/handoff/flat/MODE_CORNER/crossing_paths.rpt." ""]
    foreach {mode corner} $sessions {
      set flat [read_section $handoff_dir/flat/${mode}_$corner/budgets.txt {top bank path all}]
      lappend lines "$mode mode, $corner"
      foreach row [lsearch -all -inline -index 0 $flat path] {
        lassign $row - bank crossing side slack start end
        set label [expr {$crossing eq "in" ? "top -> $bank" : "$bank -> top"}]
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        if {$slack eq "none"} {
          lappend lines [format "  %-16s %-5s %8s  no path" $label $check -]
        } else {
          lappend lines [format "  %-16s %-5s %8s  %s -> %s" $label $check [slack_text $slack] $start $end]
        }
      }
      lappend lines ""
    }
    write_report $report_dir/crossing_paths.rpt [lrange $lines 0 end-1]

    # The model check of make handoff, on the same layouts
    set compare $handoff_dir/compare/liberty_vs_flat.rpt
    if {![file isfile $compare]} {
      error "handoff: $compare is missing"
    }
    set stream [open $compare]
    set lines [split [string trimright [read $stream]] \n]
    close $stream
    write_report $report_dir/lwaftr_top_liberty_vs_flat.rpt [linsert $lines 1 "Copied by make port-budgets, from $run."]
  }

  default {
    error "handoff: report step $step is not compare or budgets"
  }
}
