# Hand-off LEF, DEF and netlists of one level read back in OpenROAD

source [file join [file dirname [info script]] kit.tcl]
set_thread_count 2

set level $::env(HANDOFF_LEVEL)
set view $::env(HANDOFF_VIEW)
set handoff_dir $::env(HANDOFF_DIR)
set level_dir $handoff_dir/$level

# Pin names and directions of a master or a block, sorted. A netlist gives
# no supply type, so that is checked on the abstract alone.
proc term_names {terms} {
  set names {}
  foreach term $terms {
    lappend names [list [$term getName] [$term getIoType]]
  }
  return [lsort -index 0 $names]
}

proc compare_terms {what expected found} {
  if {$expected ne $found} {
    set missing {}
    foreach term $expected {
      if {$term ni $found} {
        lappend missing $term
      }
    }
    set extra {}
    foreach term $found {
      if {$term ni $expected} {
        lappend extra $term
      }
    }
    error "handoff: $what differ: [llength $missing] missing, such as [lrange $missing 0 2];\
      [llength $extra] extra, such as [lrange $extra 0 2]"
  }
}

# Kit, the SRAMs and, at the top, the bank by its hand-off abstract
set lef_dir $kit_dir/lef
set lefs [list $lef_dir/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $level_macros($level) {
  lappend lefs $lef_dir/$macro.lef
}
if {$level eq "lwaftr_top"} {
  lappend lefs $handoff_dir/lwaftr_bank/lwaftr_bank.lef
}
lappend lefs $level_dir/$level.lef
foreach lef $lefs {
  need_file $lef
  read_lef $lef
}

# The level's own abstract
set abstract [[ord::get_db] findMaster $level]
if {$abstract eq "NULL" || ![$abstract isBlock]} {
  error "handoff: $level_dir/$level.lef holds no block $level"
}
set supplies {}
foreach term [$abstract getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    dict set supplies [$term getSigType] [$term getName]
  }
}
if {![dict exists $supplies POWER] || ![dict exists $supplies GROUND]} {
  error "handoff: $level.lef has no supply pins ([dict keys $supplies])"
}
set blockages [llength [$abstract getObstructions]]
if {!$blockages} {
  error "handoff: $level.lef has no blockages"
}
set abstract_terms [term_names [$abstract getMTerms]]
set abstract_signals [lsearch -all -inline -not -regexp $abstract_terms "^([join [dict values $supplies] |]) "]

switch -- $view {
  layout {
    need_file $level_dir/$level.def
    read_def $level_dir/$level.def
    set block [ord::get_db_block]
    if {[$block getName] ne $level} {
      error "handoff: $level.def holds [$block getName]"
    }
    set die [$block getDieArea]
    if {[$die dx] != [$abstract getWidth] || [$die dy] != [$abstract getHeight]} {
      error "handoff: $level.lef is [$abstract getWidth] x [$abstract getHeight] dbu, the DEF's die\
        [$die dx] x [$die dy]"
    }
    compare_terms "pins of $level.lef and $level.def" $abstract_terms [term_names [$block getBTerms]]
    set unplaced 0
    foreach inst [$block getInsts] {
      if {![$inst isPlaced]} {
        incr unplaced
      }
    }
    if {$unplaced} {
      error "handoff: $unplaced instances of $level.def are not placed"
    }
    set summary "[llength [$block getInsts]] instances, [llength [$block getNets]] nets,\
      [llength $abstract_terms] pins, [dict values $supplies] supply pins, $blockages blockages"
  }
  netlist - netlist_pg {
    set file [expr {$view eq "netlist" ? "$level.v" : "${level}_pg.v"}]
    need_file $level_dir/$file
    read_verilog $level_dir/$file
    link_design $level
    set block [ord::get_db_block]
    set expected [expr {$view eq "netlist" ? $abstract_signals : $abstract_terms}]
    compare_terms "ports of $file and pins of $level.lef" $expected [term_names [$block getBTerms]]
    # In the netlist with supply pins, every supply pin of every instance is
    # connected.
    set supplied 0
    set open {}
    foreach inst [$block getInsts] {
      set connected 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
          lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        } else {
          set connected 1
        }
      }
      incr supplied $connected
    }
    if {$view eq "netlist_pg" && [llength $open]} {
      error "handoff: [llength $open] supply pins in $file are open, such as [lrange $open 0 2]"
    }
    set summary "[llength [$block getInsts]] instances, $supplied with supply nets, [llength [$block getNets]] nets"
  }
  default {
    error "handoff: HANDOFF_VIEW is $view, not layout, netlist or netlist_pg"
  }
}

puts "handoff: $level $view read back: $summary"
set stream [open $handoff_dir/readback/${level}_$view.ok w]
puts $stream "$level $view: $summary"
close $stream
