# Scan replacement and stitching by location, on the database

# The kit's scan flop has only QN and a plain flop is mapped to DFFHQN, so
# every DFFHQNxN becomes SDFHxN of the same Vt and drive, and the chains
# invert from flop to flop. Each flop keeps its name and its nets. Clock
# gates take the scan enable on their SE pin, which synthesis tied low.
proc scan_replace {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set replaced 0
  set gates 0

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]

    if {[regexp {^ICGx[0-9]+[A-Za-z0-9]*_ASAP7_75t_[A-Z]+$} $master]} {
      set pin [$inst findITerm SE]
      $pin disconnect
      $pin connect $enable_net
      incr gates
      continue
    }

    if {[regexp {^(DFF|SDF|DHL|DLL)} $master] && ![regexp {^DFFHQNx[123]_ASAP7_75t_} $master]} {
      error "scan_replace: [$inst getName] is a $master, which has no scan flop of the kit"
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} {
      continue
    }

    set name [$inst getName]
    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    [$scan_flop findITerm D] connect $data
    [$scan_flop findITerm CLK] connect $clock
    if {$output ne "NULL"} {
      [$scan_flop findITerm QN] connect $output
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr replaced
  }

  scan_sweep
  utl::info FLW 101 "Scan: $replaced flops replaced, $gates clock gates on $scan_enable."
  return $replaced
}

# Removes tie cells and buffers that scan rewiring left without a load
proc scan_sweep {} {
  set block [ord::get_db_block]
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(TIELO|TIEHI|BUF)} [[$inst getMaster] getName]]} {
        continue
      }
      set net NULL
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          set net [$pin getNet]
        }
      }
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      set removed 1
    }
  }
}

# Centre of an instance or a port in database units
proc scan_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Stitches every scan flop into as many chains as there are scan inputs,
# balanced to within one flop. The flops are cut into vertical strips of
# equal count from west to east, and strip i goes to the chain whose input
# is i-th from the west. Each chain climbs its strip's west half from the
# south edge and comes back down its east half, so it ends near its output.
# The last QN drives the scan output port directly, so port buffering must
# follow to isolate it from the flop's functional load.
proc scan_stitch {scan_in scan_out} {
  set block [ord::get_db_block]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [scan_centre $inst] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -integer -index 1 $flops]

  set inputs {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${scan_in}\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> index]} {
      lassign [scan_centre $bterm] x y
      lappend inputs [list $index $x]
    }
  }
  set inputs [lsort -integer -index 1 $inputs]
  set chains [llength $inputs]
  set count [llength $flops]
  if {$chains == 0 || $count < 2 * $chains} {
    error "scan_stitch: $count scan flops for $chains chains"
  }

  set first 0
  for {set strip 0} {$strip < $chains} {incr strip} {
    set index [lindex $inputs $strip 0]
    set last [expr {($strip + 1) * $count / $chains - 1}]
    set members [lrange $flops $first $last]
    set first [expr {$last + 1}]

    # up the west half, down the east half
    set half [expr {[llength $members] / 2}]
    set west [lsort -integer -increasing -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $members $half end]]
    set order [concat $west $east]

    set net [[$block findBTerm "${scan_in}\[$index\]"] getNet]
    foreach entry $order {
      set flop [lindex $entry 0]
      set pin [$flop findITerm SI]
      if {[$pin getNet] ne "NULL"} {
        $pin disconnect
      }
      $pin connect $net
      set output [$flop findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
        $output connect $net
      }
    }

    # The scan output moves from its tie to the last QN.
    set port [$block findBTerm "${scan_out}\[$index\]"]
    set old_net [$port getNet]
    $port disconnect
    if {[llength [$old_net getITerms]] + [llength [$old_net getBTerms]] == 1} {
      foreach pin [$old_net getITerms] {
        $pin disconnect
      }
      odb::dbNet_destroy $old_net
    }
    $port connect $net

    utl::info FLW 102 "Scan chain $index: [llength $order] flops from ${scan_in}\[$index\] to ${scan_out}\[$index\]."
  }

  scan_sweep
}
