# Kit Liberty at one corner, for the hand-off sessions in openroad and sta

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set project_dir [file normalize [file join [file dirname [info script]] .. ..]]

# Every input of a session is checked first, so that a missing file stops it
# with its name.
proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "handoff: $path is missing or empty"
  }
}

# With a scene name the files are read for that scene of a session that
# defines several. With a mend folder, each SEQ library is read from a copy
# there whose clock gate keeps its rising edge in scan shift (see below).
proc read_kit_liberty {corner macros {scene ""} {mend_dir ""}} {
  set lib_dir $::kit_dir/lib/NLDM
  # The platform's message filter is written for openroad.
  if {[info commands suppress_message] ne ""} {
    source $::kit_dir/liberty_suppressions.tcl
  } else {
    suppress_msg 1212
  }
  set files {}
  foreach vt {LVT RVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  # The SRAM models ship a typical view only, which stands in at every corner.
  foreach macro $macros {
    lappend files $lib_dir/$macro.lib
  }
  foreach file $files {
    need_file $file
    if {$mend_dir ne "" && [string match *_SEQ_* $file]} {
      set file [mend_clock_gate $file $mend_dir]
    }
    if {$scene eq ""} {
      read_liberty $file
    } else {
      read_liberty -corner $scene $file
    }
  }
}

# The kit's clock gate passes no rising edge in OpenSTA once SE or ENA is held
# at 1, which leaves every register behind a gate untimed in scan shift. The
# copy drops the condition of the first falling CLK to GCLK arc, as the flat
# timing does.
proc mend_clock_gate {file mend_dir} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
    error "handoff: no clock-gate arc to mend in $file"
  }
  file mkdir $mend_dir
  set copy $mend_dir/[file tail $file]
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  return $copy
}

# Every driver with a load must be annotated. A pin that drives nothing
# (the top leaves each bank's up_res_slot open) has no net to annotate.
proc check_annotation {spef} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp -line {^Found (\d+) unannotated drivers\.$} $annotation -> unannotated]
      || ![regexp -line {^Found (\d+) partially unannotated drivers\.$} $annotation -> partial]} {
    error "handoff: report_parasitic_annotation can't be parsed:\n$annotation"
  }
  if {$partial} {
    error "handoff: $partial drivers partly annotated by $spef"
  }
  set pins {}
  set reading 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set reading 1
      continue
    }
    if {[regexp {^Found} $line]} {
      set reading 0
    }
    if {$reading && [string trim $line] ne ""} {
      lappend pins [string trim $line]
    }
  }
  if {[llength $pins] != $unannotated} {
    error "handoff: report_parasitic_annotation lists [llength $pins] of $unannotated unannotated drivers"
  }
  set loaded {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "handoff: unannotated driver $name is not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                 [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
      lappend loaded $name
    }
  }
  if {[llength $loaded]} {
    error "handoff: [llength $loaded] drivers with loads have no parasitics in $spef, such as [lrange $loaded 0 4]"
  }
  puts "handoff: $spef annotates every loaded driver ([llength $pins] drive nothing)"
}

# macros of each level
set level_macros(lwaftr_bank) {fakeram_256x128}
set level_macros(lwaftr_top) {fakeram7_2048x39 fakeregfile_64x64}

# Nothing unclocked or unconstrained may remain.
proc check_setup_clean {report_file} {
  sta::redirect_string_begin
  check_setup -verbose
  set text [sta::redirect_string_end]
  set issues {}
  foreach line [split $text \n] {
    if {[string trim $line] eq "" || [string match " *" $line]} continue
    if {[regexp {^Warning: There (is|are) \d+ } $line]} {
      lappend issues $line
    } else {
      error "handoff: check_setup line can't be parsed: $line"
    }
  }
  if {[llength $issues]} {
    set stream [open $report_file w]
    puts $stream $text
    close $stream
    error "handoff: [join $issues {; }] (see $report_file)"
  }
}

# Worst slack of the paths that a filter selects, in ps, or "none"
proc worst_slack {side filter} {
  set path_end [lindex [find_timing_paths {*}$filter -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path_end eq ""} {
    return none
  }
  return [format %.1f [get_property $path_end slack]]
}
