# Stage reports of the top: size, strips, flavours, timing and congestion

proc micron_area {box} {
  return [expr {[ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
}

# Overlap in um2 of an instance with a rectangle in um.
proc overlap_area {inst x0 y0 x1 y1} {
  set box [$inst getBBox]
  set dx [expr {min([ord::dbu_to_microns [$box xMax]], $x1) - max([ord::dbu_to_microns [$box xMin]], $x0)}]
  set dy [expr {min([ord::dbu_to_microns [$box yMax]], $y1) - max([ord::dbu_to_microns [$box yMin]], $y0)}]
  return [expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}]
}

proc slack_line {label} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  return [format "%s: WNS %.1f ps, TNS %.1f ps" $label $worst $total]
}

proc report_top_stage {stage} {
  set block [ord::get_db_block]
  set file [open $::reports_dir/${stage}_summary.rpt w]

  # cells and flavours
  set cells 0
  set area 0.0
  set flavours {L 0 R 0 SL 0}
  set flops 0
  set gates 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    set area [expr {$area + [micron_area [$inst getBBox]]}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
    if {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
      incr flops
    }
    if {[string match ICG* [$master getName]]} {
      incr gates
    }
  }
  puts $file [format "cells %d (flops %d, clock gates %d), cell area %.1f um2" $cells $flops $gates $area]
  puts $file [format "flavours LVT %d, RVT %d, SLVT %d (SLVT %.1f%%)" \
    [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] \
    [expr {100.0 * [dict get $flavours SL] / max($cells, 1)}]]

  # strip utilization
  # The strips and the spine are read from the banks' placed outlines.
  set die [$block getDieArea]
  set side [ord::dbu_to_microns [$die xMax]]
  set banks [lmap name {u_bank0 u_bank1 u_bank2 u_bank3} {[$block findInst $name] getBBox}]
  set cluster_west [ord::dbu_to_microns [[lindex $banks 0] xMin]]
  set cluster_east [ord::dbu_to_microns [[lindex $banks 1] xMax]]
  set spine_bottom [ord::dbu_to_microns [[lindex $banks 2] yMax]]
  set spine_top [ord::dbu_to_microns [[lindex $banks 0] yMin]]
  set regions [list \
    west 0 0 $cluster_west $side \
    spine $cluster_west $spine_bottom $cluster_east $spine_top \
    east $cluster_east 0 $side $side]
  foreach {name x0 y0 x1 y1} $regions {
    set rows 0.0
    foreach row [$block getRows] {
      set rows [expr {$rows + [overlap_area $row $x0 $y0 $x1 $y1]}]
    }
    set used 0.0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set used [expr {$used + [overlap_area $inst $x0 $y0 $x1 $y1]}]
    }
    puts $file [format "%-5s strip: rows %.0f um2, cells and taps %.0f um2, utilization %.1f%%" \
      $name $rows $used [expr {100.0 * $used / max($rows, 1.0)}]]
  }

  # timing at the slow corner
  puts $file [slack_line "setup at ss"]
  close $file

  report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $::reports_dir/${stage}_worst_paths.rpt
  set crossings $::reports_dir/${stage}_crossbar.rpt
  file delete $crossings
  foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    report_checks -path_delay max -corner ss -digits 1 -to [get_pins "$bank/*_req_* $bank/wr_*"] >> $crossings
    report_checks -path_delay max -corner ss -digits 1 -through [get_pins $bank/*_res_*] >> $crossings
  }
  report_tns
  report_wns
  utl::report [exec cat $::reports_dir/${stage}_summary.rpt]
}

# Congestion estimate by a global route that is not kept
# Ten rip-up rounds show where the overflow stays. The router's default of
# fifty took over half an hour on the full top.
proc report_top_congestion {stage} {
  global_route -allow_congestion -congestion_iterations 10 \
    -congestion_report_file $::reports_dir/${stage}_congestion.rpt -verbose
  estimate_parasitics -global_routing
  set file [open $::reports_dir/${stage}_summary.rpt a]
  puts $file [slack_line "setup at ss after global route"]
  close $file
}
