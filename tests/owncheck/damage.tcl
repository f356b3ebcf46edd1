# Damaged copies of the bank and of the IR reports for the own checks (openroad -exit)

set case $::env(OWNCHECK_CASE)
set out_dir $::env(OWNCHECK_OUT)
file mkdir $out_dir

# IR reports
# Each level's report holds only what scripts/ir_sum.py reads. The good
# case sums to 2.8% on VDD and 2.6% on VSS. ir_over raises the bank's VDD
# drop to 2.0% (3.2% in all), and ir_rail leaves out the bank's VSS.
proc ir_report {file design drops} {
  set items {}
  foreach {rail percent} $drops {
    # millivolts of the 0.7 V supply
    set millivolts [format %.1f [expr {$percent * 7.0}]]
    lappend items "{\"name\": \"drop/$rail\", \"status\": \"pass\", \"text\": \"$percent % (at most 5), $millivolts mV\"}"
  }
  set worst [tcl::mathfunc::max {*}[dict values $drops]]
  set stream [open $file w]
  puts $stream "{\"name\": \"$design\", \"inputs\": {\"$design.odb\": \"\"},"
  puts $stream " \"checks\": {\"ir\": {\"status\": \"pass\", \"figures\": {\"ir_drop_pct\": {\"value\": $worst}},"
  puts $stream "  \"items\": \[[join $items {, }]\]}}}"
  close $stream
}

if {[string match ir_* $case]} {
  set bank_drops {VDD 1.6 VSS 1.5}
  switch -- $case {
    ir_good {}
    ir_over {
      dict set bank_drops VDD 2.0
    }
    ir_rail {
      dict unset bank_drops VSS
    }
    default {
      error "owncheck: unknown case $case"
    }
  }
  ir_report $out_dir/${case}_top.json lwaftr_top {VDD 1.2 VSS 1.1}
  ir_report $out_dir/${case}_bank.json lwaftr_bank $bank_drops
  puts "owncheck: $case reports written"
  exit
}

# Flat timing sections
# Four sessions in which every crossing has 5 ps of slack at setup and hold.
# In flat_hold_ss, hold at SS in the func mode fails on the crossings into
# u_bank0, and every other check still passes.
if {[string match flat_* $case]} {
  set banks {u_bank0 u_bank1 u_bank2 u_bank3}
  set crossings [list top top]
  foreach bank $banks {
    lappend crossings top $bank $bank top $bank $bank $bank "other banks"
  }
  foreach {mode corner} {func SS func FF shift SS shift FF} {
    set session_dir $out_dir/$case/${mode}_$corner
    file mkdir $session_dir
    set stream [open $session_dir/crossings.txt w]
    puts $stream "# Flat timing section, written by tests/owncheck/damage.tcl"
    puts $stream [list session $mode $corner]
    puts $stream [list inputs top.v bank.v top.spef bank.spef]
    puts $stream [list parasitics "0 unannotated" "0 partly annotated"]
    puts $stream [list clocks propagated]
    puts $stream [list estimate 0]
    foreach check {setup hold} {
      set total 5.0
      set failing 0
      foreach {from to} $crossings {
        set slack 5.0
        set endpoints 0
        if {$case eq "flat_hold_ss" && "$mode $corner $check $to" eq "func SS hold u_bank0"} {
          set slack -3.0
          set endpoints 2
        }
        set total [expr {min($total, $slack)}]
        incr failing $endpoints
        puts $stream [list crossing $check $from $to $slack $endpoints start_$from end_$to]
      }
      puts $stream [list total $check $total $failing]
    }
    puts $stream [list end]
    close $stream
    set stream [open $session_dir/worst_paths.rpt w]
    puts $stream "Worst paths, $mode mode at $corner, written by tests/owncheck/damage.tcl"
    close $stream
  }
  puts "owncheck: $case sections written"
  exit
}

# Placed bank with one row's VDD rail cut from the straps: every M2 to M3
# via on the rail nearest the core's middle is removed.
if {$case eq "grid_cut"} {
  read_db $::env(OWNCHECK_BANK_PLACED)
  set block [ord::get_db_block]
  set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
  set rail ""
  foreach swire [[$block findNet VDD] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M2"
          && ($rail eq "" || abs([$wire yMin] - $middle) < abs([$rail yMin] - $middle))} {
        set rail $wire
      }
    }
  }
  set cut 0
  foreach swire [[$block findNet VDD] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] && [string match VIA23* [[$wire getBlockVia] getName]]
          && [$wire yMin] <= [$rail yMax] && [$wire yMax] >= [$rail yMin]
          && [$wire xMin] <= [$rail xMax] && [$wire xMax] >= [$rail xMin]} {
        odb::dbSBox_destroy $wire
        incr cut
      }
    }
  }
  if {!$cut} {
    error "owncheck: no M2 to M3 via on the VDD rail at y [$rail yMin]"
  }
  puts "owncheck: $cut vias removed from the VDD rail at y [$rail yMin]"
  write_db $out_dir/bank_grid_cut.odb
  exit
}

read_db $::env(OWNCHECK_BANK_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# scan flops in name order
set flop_names {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
    lappend flop_names [$inst getName]
  }
}
set flops [lmap name [lsort $flop_names] {$block findInst $name}]
if {[llength $flops] < 2} {
  error "owncheck: [llength $flops] scan flops in the bank"
}
set first [lindex $flops 0]
set last [lindex $flops end]

switch -- $case {
  good {}
  si_shared {
    set second [lindex $flops 1]
    set net [[$first findITerm SI] getNet]
    [$second findITerm SI] disconnect
    [$second findITerm SI] connect $net
    puts "owncheck: SI of [$second getName] moved to [$net getName], the SI net of [$first getName]"
  }
  si_swap {
    set first_net [[$first findITerm SI] getNet]
    set last_net [[$last findITerm SI] getNet]
    [$first findITerm SI] disconnect
    [$last findITerm SI] disconnect
    [$first findITerm SI] connect $last_net
    [$last findITerm SI] connect $first_net
    puts "owncheck: SI nets of [$first getName] and [$last getName] swapped"
  }
  clock_open {
    [$first findITerm CLK] disconnect
    puts "owncheck: CLK of [$first getName] left open"
  }
  access_bypass {
    # The output buffer of up_res_hit is fed from the D net of its register,
    # which takes one stage out of the upstream result path.
    set register [lsearch -inline -glob [lsort [lmap inst [$block getInsts] {$inst getName}]] {up_res_hit$*}]
    if {$register eq ""} {
      error "owncheck: no register up_res_hit"
    }
    set data_net [[[$block findInst $register] findITerm D] getNet]
    set port_net [[$block findBTerm up_res_hit] getNet]
    set buffer ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || [[$buffer getMaster] findMTerm A] eq "NULL"} {
      error "owncheck: up_res_hit is not driven by a buffer"
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $data_net
    puts "owncheck: [$buffer getName] fed from [$data_net getName], the D net of $register"
  }
  slvt {
    # Cells move to their SLVT twins until 30% of the bank is SLVT.
    set cells {}
    set slvt 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isCore] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
      }
      lappend cells $inst
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
    set swapped 0
    foreach inst $cells {
      if {$slvt >= 0.30 * [llength $cells]} {
        break
      }
      if {![regexp {^(.*)_(L|R)$} [[$inst getMaster] getName] -> stem]} {
        continue
      }
      set twin [$db findMaster ${stem}_SL]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr slvt
        incr swapped
      }
    }
    puts "owncheck: $swapped cells swapped to SLVT, $slvt of [llength $cells] in all"
    write_db $out_dir/bank_slvt.odb
    exit
  }
  default {
    error "owncheck: unknown case $case"
  }
}

write_verilog $out_dir/bank_$case.v
