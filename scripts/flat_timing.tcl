# Flat timing of lwaftr_top with its four banks, in OpenSTA (sta -no_init -exit)

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
set sessions {func SS func FF shift SS shift FF}
set checks {setup hold}
set path_cap 1000000

proc setting {name args} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  if {[llength $args]} {
    return [lindex $args 0]
  }
  error "flat timing: $name is not set"
}

proc need_file {path what} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "flat timing: $what $path is missing or empty"
  }
}

set flat_dir [setting FLAT_DIR $project_dir/build/flat]
set step [setting FLAT_STEP session]
if {$step ni {session summary}} {
  error "flat timing: FLAT_STEP is $step, not session or summary"
}

# Summary of the four sessions
if {$step eq "summary"} {
  set report_file $flat_dir/flat_timing.rpt
  file delete $report_file
  set table {}
  set summary {}
  set negative 0
  set estimated {}

  foreach {mode corner} $sessions {
    set session_dir $flat_dir/${mode}_$corner
    set section_file $session_dir/crossings.txt
    need_file $section_file "section of the $mode $corner session"
    need_file $session_dir/worst_paths.rpt "worst paths of the $mode $corner session"
    set stream [open $section_file]
    set lines [split [string trim [read $stream]] \n]
    close $stream

    # Every line is a Tcl list with a known keyword, and the section must end.
    set fields {}
    set crossings [dict create setup {} hold {}]
    set totals {}
    set number 0
    foreach line $lines {
      incr number
      if {[string match "#*" $line]} continue
      if {![string is list $line] || ![llength $line]} {
        error "flat timing: $section_file line $number can't be parsed"
      }
      set words [lrange $line 1 end]
      switch -- [lindex $line 0] {
        session - inputs - parasitics - clocks - estimate - end {
          dict set fields [lindex $line 0] $words
        }
        crossing {
          if {[llength $words] != 7 || [lindex $words 0] ni $checks
              || !([string is double -strict [lindex $words 3]] || [lindex $words 3] eq "none")
              || ![string is integer -strict [lindex $words 4]]} {
            error "flat timing: $section_file line $number is not a crossing row"
          }
          dict lappend crossings [lindex $words 0] [lrange $words 1 end]
        }
        total {
          if {[llength $words] != 3 || [lindex $words 0] ni $checks
              || ![string is double -strict [lindex $words 1]] || ![string is integer -strict [lindex $words 2]]} {
            error "flat timing: $section_file line $number is not a total row"
          }
          dict set totals [lindex $words 0] [lrange $words 1 end]
        }
        default {
          error "flat timing: $section_file line $number can't be parsed"
        }
      }
    }
    foreach key {session inputs parasitics clocks estimate end} {
      if {![dict exists $fields $key]} {
        error "flat timing: $section_file has no '$key' line"
      }
    }
    if {[dict get $fields session] ne [list $mode $corner]} {
      error "flat timing: $section_file is of the session [dict get $fields session]"
    }
    if {[lindex [dict get $fields estimate] 0] ne "0"} {
      lappend estimated "$mode $corner: [lindex [dict get $fields estimate] 1]"
    }
    dict set inputs_of "$mode $corner" [dict get $fields inputs]

    # Setup and hold are timed in every session, and either can fail it.
    foreach check $checks {
      set rows [dict get $crossings $check]
      if {[llength $rows] != 1 + 4 * [llength $banks]} {
        error "flat timing: $section_file has [llength $rows] $check crossings"
      }
      if {![dict exists $totals $check]} {
        error "flat timing: $section_file has no $check total"
      }
      lassign [dict get $totals $check] total_worst total_failing
      set crossing_worst [tcl::mathfunc::min {*}[lmap row $rows {
        expr {[lindex $row 2] eq "none" ? "Inf" : [lindex $row 2]}
      }]]
      if {abs($total_worst - $crossing_worst) > 0.01 || ($total_worst < 0) != ($total_failing > 0)} {
        error "flat timing: $section_file has a $check total that its crossings don't give"
      }

      set worst_crossing ""
      lappend table "" "$mode mode, $check at $corner ([join [dict get $fields clocks] { }] clocks;\
        parasitics: [join [dict get $fields parasitics] { }])"
      lappend table [format "  %-24s %12s %10s  %s" crossing "worst (ps)" failing "worst path"]
      foreach row $rows {
        lassign $row from to worst failing start end
        set worst_text [expr {$worst eq "none" ? "no path" : [format %.1f $worst]}]
        set path_text [expr {$worst eq "none" ? "" : "$start -> $end"}]
        lappend table [format "  %-24s %12s %10d  %s" "$from -> $to" $worst_text $failing $path_text]
        if {$worst ne "none" && abs($worst - $total_worst) <= 0.01 && $worst_crossing eq ""} {
          set worst_crossing "$from -> $to"
        }
      }
      lappend table [format "  %-24s %12.1f %10d" "all paths" $total_worst $total_failing]
      if {$total_worst < 0} {
        incr negative
      }
      lappend summary [format "%-5s %s %-5s worst %8.1f ps, %6d failing endpoints, worst crossing %s" \
                         $mode $corner $check $total_worst $total_failing $worst_crossing]
    }
  }

  # report
  set stream [open $report_file w]
  puts $stream "Flat timing of lwaftr_top with [join $banks {, }], written by scripts/flat_timing.tcl"
  puts $stream ""
  dict for {session inputs} $inputs_of {
    puts $stream "inputs at $session: [join $inputs {, }]"
  }
  if {[llength $estimated]} {
    puts $stream ""
    puts $stream "ESTIMATE, not a sign-off result:"
    puts $stream "  [join $estimated "\n  "]"
  }
  puts $stream [join $table \n]
  foreach {mode corner} $sessions {
    set paths [open $flat_dir/${mode}_$corner/worst_paths.rpt]
    puts $stream ""
    puts $stream [read $paths]
    close $paths
  }
  close $stream

  puts ""
  puts [join $summary \n]
  puts "report: $report_file"
  if {[llength $estimated]} {
    puts "  [join $estimated "\n  "]"
    puts "FLAT TIMING ESTIMATE: not a sign-off result"
    exit 1
  }
  if {$negative} {
    puts "FLAT TIMING FAIL: negative slack in $negative of [expr {[llength $sessions] / 2 * [llength $checks]}] checks"
    exit 1
  }
  puts "FLAT TIMING PASS"
  exit 0
}

# Session settings
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
if {$mode ni {func shift}} {
  error "flat timing: FLAT_MODE is $mode, not func or shift"
}
if {$corner ni {SS FF}} {
  error "flat timing: FLAT_CORNER is $corner, not SS or FF"
}
set estimate [setting FLAT_ESTIMATE 0]
if {$estimate ni {0 1}} {
  error "flat timing: FLAT_ESTIMATE is $estimate, not 0 or 1"
}
set clocks [setting FLAT_CLOCKS propagated]
if {$clocks ni {propagated ideal} || ($clocks eq "ideal" && !$estimate)} {
  error "flat timing: FLAT_CLOCKS is $clocks; ideal clocks serve only an estimate"
}
set session_dir $flat_dir/${mode}_$corner
file delete -force $session_dir
file mkdir $session_dir/liberty

# input files
set top_netlist [setting FLAT_TOP_NETLIST]
set bank_netlist [setting FLAT_BANK_NETLIST]
set top_spef [setting FLAT_TOP_SPEF]
set bank_spef [setting FLAT_BANK_SPEF]
set sdc_file $project_dir/constraints/lwaftr_top_$mode.sdc
need_file $top_netlist "top netlist"
need_file $bank_netlist "bank netlist"
need_file $sdc_file "constraints"
foreach spef [list $top_spef $bank_spef] {
  if {$spef ne ""} {
    need_file $spef "parasitics"
  }
}

# Kit at one corner
set lib_dir [setting FLOW_HOME]/platforms/asap7/lib/NLDM
set libs {}
foreach vt {LVT RVT SLVT} {
  lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
set macros {fakeram_256x128 fakeram7_2048x39 fakeregfile_64x64}
foreach macro $macros {
  lappend libs $lib_dir/$macro.lib
}

# The platform's message filter is written for openroad.
suppress_msg 1212

# The kit's clock gate passes no rising edge in OpenSTA once SE or ENA is held
# at 1, which leaves every register behind a gate untimed in scan shift. Each
# SEQ library is read from a copy whose first falling CLK to GCLK arc has no
# condition.
foreach lib $libs {
  need_file $lib "Liberty"
  if {![string match *_SEQ_* $lib]} {
    read_liberty $lib
    continue
  }
  set stream [open $lib]
  set text [read $stream]
  close $stream
  set gates [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {!$gates} {
    error "flat timing: no clock-gate arc to mend in $lib"
  }
  set copy $session_dir/liberty/[file tail $lib]
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  read_liberty $copy
}

# Slacks are written in ps, the kit's own unit.
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  error "flat timing: the time unit is [sta::unit_scale time] s, not 1 ps"
}

# Netlists of both levels
read_verilog $bank_netlist
read_verilog $top_netlist
link_design lwaftr_top

foreach bank $banks {
  set inst [get_cells -quiet $bank]
  if {$inst eq "" || [$inst is_leaf] || [get_property $inst ref_name] ne "lwaftr_bank"} {
    error "flat timing: $bank is not linked to the bank netlist"
  }
}
foreach inst [get_cells *] {
  if {![$inst is_leaf] && [get_full_name $inst] ni $banks} {
    error "flat timing: the top holds another module, [get_full_name $inst]"
  }
}

# Cells without Liberty become black boxes. Only those without signal pins
# (taps, fillers) may stay, because a path through any other would be lost.
set boxes {}
foreach inst [get_cells -hierarchical *] {
  if {[$inst is_leaf] && [$inst liberty_cell] eq "NULL"} {
    set pins [$inst pin_iterator]
    if {[$pins has_next]} {
      lappend boxes [get_full_name $inst]
    }
    $pins finish
  }
}
if {[llength $boxes]} {
  error "flat timing: [llength $boxes] instances have no timing view, such as [lrange $boxes 0 4]"
}

# Parasitics
# signoff writes '*DIVIDER |' when names of a flat layout hold slashes, and
# the reader must then take that divider.
proc read_level_spef {file design args} {
  set stream [open $file]
  set header {}
  while {[gets $stream line] >= 0 && ![string match "\*D_NET*" $line] && ![string match "\*NAME_MAP*" $line]} {
    if {[regexp {^\*(DESIGN|DIVIDER)\s+"?([^"\s]+)"?} $line -> key value]} {
      dict set header $key $value
    }
  }
  close $stream
  if {![dict exists $header DIVIDER] || ![dict exists $header DESIGN]} {
    error "flat timing: $file has no *DESIGN or *DIVIDER line"
  }
  if {[dict get $header DESIGN] ne $design} {
    error "flat timing: $file holds [dict get $header DESIGN], not $design"
  }
  sta::set_path_divider [dict get $header DIVIDER]
  read_spef {*}$args $file
  sta::set_path_divider /
}

if {$top_spef ne ""} {
  read_level_spef $top_spef lwaftr_top
}
if {$bank_spef ne ""} {
  foreach bank $banks {
    read_level_spef $bank_spef lwaftr_bank -path $bank
  }
}

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp -line {^Found (\d+) unannotated drivers\.$} $annotation -> unannotated]
    || ![regexp -line {^Found (\d+) partially unannotated drivers\.$} $annotation -> partial]} {
  error "flat timing: report_parasitic_annotation can't be parsed:\n$annotation"
}
if {$unannotated || $partial} {
  report_parasitic_annotation -report_unannotated > $session_dir/unannotated.rpt
  set message "$unannotated drivers without parasitics and $partial partly annotated\
    (top [expr {$top_spef eq {} ? {none} : $top_spef}], bank [expr {$bank_spef eq {} ? {none} : $bank_spef}]);\
    see $session_dir/unannotated.rpt"
  if {!$estimate} {
    error "flat timing: $message"
  }
  puts "flat timing: ESTIMATE with $message"
}

# Constraints of the mode
# The SDC's port budgets measure the tree once this is set, so the
# parasitics are read first.
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
source $sdc_file
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The top's constraints derate only the top's own macros. The bank's SRAMs
# have a typical view as well and get the bank constraints' 10%.
set bank_srams [get_lib_cells -quiet */fakeram_256x128]
if {![llength $bank_srams]} {
  error "flat timing: no Liberty cell fakeram_256x128 to derate"
}
set_timing_derate -cell_delay -early 0.90 $bank_srams
set_timing_derate -cell_delay -late 1.10 $bank_srams

# Every endpoint constrained, every register clocked
sta::redirect_string_begin
check_setup -verbose
set setup_text [sta::redirect_string_end]
set setup_issues {}
foreach line [split $setup_text \n] {
  if {[string trim $line] eq "" || [string match " *" $line]} continue
  if {[regexp {^Warning: There (is|are) \d+ } $line]} {
    lappend setup_issues $line
  } else {
    error "flat timing: check_setup line can't be parsed: $line"
  }
}
if {[llength $setup_issues]} {
  set stream [open $session_dir/check_setup.rpt w]
  puts $stream $setup_text
  close $stream
  error "flat timing: [join $setup_issues {; }] (see $session_dir/check_setup.rpt)"
}

# Crossings
set top_cells [get_cells * -filter "ref_name != lwaftr_bank"]
dict set starts top [concat $top_cells [all_inputs -no_clocks]]
dict set ends top [concat $top_cells [all_outputs]]
foreach bank $banks {
  set cells [get_cells $bank/*]
  if {![llength $cells]} {
    error "flat timing: $bank holds no cells"
  }
  dict set starts $bank $cells
  dict set ends $bank $cells
}

set crossings [list top top]
foreach bank $banks {
  lappend crossings top $bank $bank top $bank $bank $bank "other banks"
}

set paths_file $session_dir/worst_paths.rpt
set stream [open $paths_file w]
puts $stream "Worst paths, $mode mode at $corner, written by scripts/flat_timing.tcl"
close $stream
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 1

# Failing endpoints and the worst path between two groups of cells. The path
# is reported at once, since the next filtered search frees its arrivals.
proc time_paths {label delay filter} {
  set failing [find_timing_paths {*}$filter -path_delay $delay -group_path_count $::path_cap \
                 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
  if {[llength $failing] >= $::path_cap} {
    error "flat timing: $label has $::path_cap failing paths or more, past what is counted"
  }
  set endpoints {}
  foreach path_end $failing {
    if {[get_property $path_end slack] < 0} {
      dict set endpoints [get_full_name [get_property $path_end endpoint]] 1
    }
  }
  set worst [lindex $failing 0]
  if {$worst eq ""} {
    set worst [lindex [find_timing_paths {*}$filter -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  }
  if {$worst eq ""} {
    return [list none [dict keys $endpoints] - -]
  }
  set slack [get_property $worst slack]
  set start [get_full_name [get_property $worst startpoint]]
  set end [get_full_name [get_property $worst endpoint]]
  set stream [open $::paths_file a]
  puts $stream "\n### $label: slack [format %.1f $slack] ps"
  close $stream
  sta::redirect_file_append_begin $::paths_file
  sta::report_path_end $worst
  sta::redirect_file_end
  return [list $slack [dict keys $endpoints] $start $end]
}

set rows {}
foreach {check delay} {setup max hold min} {
  set covered {}
  set crossing_worst ""
  foreach {from to} $crossings {
    if {$to eq "other banks"} {
      set targets {}
      foreach bank $banks {
        if {$bank ne $from} {
          lappend targets {*}[dict get $ends $bank]
        }
      }
    } else {
      set targets [dict get $ends $to]
    }
    lassign [time_paths "$check, $from -> $to" $delay [list -from [dict get $starts $from] -to $targets]] \
      slack endpoints start end
    lappend rows [list crossing $check $from $to $slack [llength $endpoints] $start $end]
    foreach endpoint $endpoints {
      dict set covered $endpoint 1
    }
    if {$slack ne "none" && ($crossing_worst eq "" || $slack < $crossing_worst)} {
      set crossing_worst $slack
    }
    puts [format "flat timing: %-5s %s %-5s %-24s %s" $mode $corner $check "$from -> $to" \
            [expr {$slack eq "none" ? "no path" : [format "%.1f ps, %d failing" $slack [llength $endpoints]]}]]
  }

  # The crossings must hold every path of the design: the worst path and
  # every failing endpoint of an unfiltered search.
  lassign [time_paths "$check, all paths" $delay {}] total_worst total_endpoints
  if {$total_worst eq "none"} {
    error "flat timing: no constrained $check path in the design"
  }
  if {abs($total_worst - $crossing_worst) > 0.01} {
    error "flat timing: the worst $check path ($total_worst ps) lies in no crossing (their worst is $crossing_worst ps)"
  }
  set lost {}
  foreach endpoint $total_endpoints {
    if {![dict exists $covered $endpoint]} {
      lappend lost $endpoint
    }
  }
  if {[llength $lost]} {
    error "flat timing: [llength $lost] failing $check endpoints lie in no crossing, such as [lrange $lost 0 4]"
  }
  lappend rows [list total $check $total_worst [llength $total_endpoints]]
  puts [format "flat timing: %-5s %s %s worst %.1f ps, %d failing endpoints" $mode $corner $check \
          $total_worst [llength $total_endpoints]]
}

# Section for the summary
set estimate_words [list $estimate]
if {$estimate} {
  lappend estimate_words "$unannotated drivers unannotated, $partial partly annotated, $clocks clocks"
}
set stream [open $session_dir/crossings.txt.part w]
puts $stream "# Flat timing section, written by scripts/flat_timing.tcl"
puts $stream [list session $mode $corner]
puts $stream [list inputs $top_netlist $bank_netlist [expr {$top_spef eq "" ? "no top SPEF" : $top_spef}] \
                [expr {$bank_spef eq "" ? "no bank SPEF" : $bank_spef}]]
puts $stream [list parasitics "$unannotated unannotated" "$partial partly annotated"]
puts $stream [list clocks $clocks]
puts $stream [list estimate {*}$estimate_words]
foreach row $rows {
  puts $stream $row
}
puts $stream [list end]
close $stream
file rename $session_dir/crossings.txt.part $session_dir/crossings.txt
