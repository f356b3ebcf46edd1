# Timing ECO of lwaftr_top on the routed database: the ECO's database and
# DEF, which the spacing fix (fix.tcl) turns into the final ones, and the
# final netlist and parasitics, which that fix does not change (it edits
# supply shapes only)

source [file join [file dirname [info script]] setup.tcl]
source $project_dir/flow/common/corners.tcl
source $project_dir/flow/common/eco.tcl

read_db $build_dir/routed.odb
set ::clock_tree_built 1
read_sdc $project_dir/constraints/lwaftr_top_func.sdc
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/routed.spef
}

# Setup ECO by Vt swaps that keep hold. On each failing setup path at the
# slow corner, the cells are taken in order of their delay on the path, and
# each is swapped one flavour faster only where the hold slack at its output
# stays at or above hold_target afterwards; the path is left once its slack
# reaches setup_target. A swap that breaks hold is undone.
proc eco_vt_swaps_hold_safe {corner setup_target hold_target rounds} {
  set block [ord::get_db_block]
  set swaps 0
  for {set round 0} {$round < $rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -corner $corner -slack_max $setup_target \
      -group_path_count 10000 -endpoint_path_count 1]
    if {![llength $ends]} {
      break
    }
    # Collect each path's cells and their delays first: slack queries and
    # swaps drop the path objects.
    set paths {}
    foreach end $ends {
      set cells {}
      set previous ""
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "output" && $previous ne ""
            && ![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
          lappend cells [list [get_full_name $cell] [get_full_name $pin] [expr {$arrival - $previous}]]
        }
        set previous $arrival
      }
      lappend paths [list [get_full_name [get_property $end endpoint]] [lsort -real -decreasing -index 2 $cells]]
    }
    set round_swaps 0
    set done [dict create]
    foreach path $paths {
      lassign $path endpoint cells
      foreach entry $cells {
        lassign $entry name pin_name delay
        if {[dict exists $done $name]} {
          continue
        }
        if {[get_property [get_pins $endpoint] slack_max] >= $setup_target} {
          break
        }
        set inst [$block findInst $name]
        set master [$inst getMaster]
        set faster [faster_master $master]
        if {$faster eq ""} {
          continue
        }
        $inst swapMaster $faster
        dict set done $name 1
        if {[get_property [get_pins $pin_name] slack_min] < $hold_target} {
          $inst swapMaster $master
        } else {
          incr round_swaps
        }
      }
    }
    utl::info FLW 153 "Hold-safe ECO round [expr {$round + 1}]: [llength $paths] endpoints under $setup_target ps, $round_swaps swaps."
    incr swaps $round_swaps
    if {!$round_swaps} {
      break
    }
  }
  return $swaps
}

proc report_stage {stage} {
  foreach {corner side} {ss max ff min ss min} {
    set slack [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]
    utl::info FLW 211 [format "%s: worst %s slack at %s %.1f ps." $stage $side $corner $slack]
  }
}

# Vt swaps
# The common ECO swaps every cell on each failing path. On the top's global
# route (make run of commit 9cd184e, its parasitics written out and read
# back as SPEF) that took 32 swaps for five configuration-input paths at
# -49.3 ps, among them the input buffers that the paths share with
# hold-critical ones: setup +13.0 ps, but hold at FF fell from +9.5 ps to
# -5.1 ps and the hold swaps brought it back only to -0.4 ps. Swapping the
# slowest cells first and undoing any swap that takes a cell's output under
# the hold target took 5 swaps: setup +10.7 ps, hold at FF +9.5 ps (run
# top-route-mouth).
report_stage "routed"
set swaps [eco_vt_swaps_hold_safe ss 5 8 3]
utl::info FLW 214 "ECO: $swaps Vt swaps."
# hold at both corners, as in the bank: cells on paths under 8 ps go one
# flavour slower where their setup slack stays above 40 ps
set hold_swaps [eco_hold_vt_swaps {ff ss} 8 40 3]
utl::info FLW 215 "ECO: $hold_swaps hold Vt swaps."

write_db $build_dir/eco.odb
write_def $build_dir/eco.def
write_verilog $build_dir/final.v

# timing on wires extracted again
extract_routed
write_spef $build_dir/final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/final.spef
}
report_stage "final"
report_checks -path_delay max -corner ss -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $reports_dir/final_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 > $reports_dir/final_hold.rpt
report_checks -path_delay min -corner ss -group_path_count 10 -digits 1 > $reports_dir/final_hold_ss.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/final_drv.rpt
