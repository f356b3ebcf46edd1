# Power grid of lwaftr_top

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# Rails on M1 and M2 run east-west like M8, so M8 can only feed them through
# vertical M5 straps. Those straps fill the strips and the spine, and the
# rail vias land on them.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.216 -pitch 4.32 -offset 1.2
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 2.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 2.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stacked vias between M5 and M8 and the M8-M9 arrays break the deck's cut
# spacing at pdngen's default pitch, so both get a wider cut pitch.
# The M5 to M8 stacks are held to three rows of cuts, as over the banks: a
# full stack covers 1.54 um of M6, and a VSS M8 strap runs along the middle
# of the spine's lane, so its 64 stacks there cut every M6 track from y 182.00
# to 183.54 um each 4.32 um; 6 of the 65 router violations left in the lane
# after the fifth iteration were M6 spacings at their foot (make build of
# 643b965, run top-route-spread). With three rows a stack covers 0.28 um of
# M6 (floorplan of scratch probe-pdn, grid connected). The top's own power
# is not measured yet: at an assumed 150 mW over the strips' 720 or so stacks
# a net, about 0.3 mA a stack, six cuts a layer (V5, V6, V7 at 11.8, 8.2
# and 8.2 ohm a cut) give 1.4 mV where 28 gave 0.3 mV, 0.16% of the supply
# more. Sign-off's IR check measures it.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows 3
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Banks
# The bank's supply pins are its own M5 straps. The top reaches them with via
# stacks from its M8 straps, which cross every bank. The grid is laid over the
# pins, because over the outline pdngen made no vias once each strap of the
# abstract was a port of its own (PDN-0232).
#
# Over the banks M6 carries the crossbar's trunks. A full via stack from a
# bank strap to an M8 strap is 1.6 um tall on M6, and one stands on every
# bank strap under every M8 strap, so 32 of every 100 M6 tracks over the
# banks were blocked for any run longer than 5.4 um (run top-crossbar-m6).
# Each stack is therefore held to three rows of cuts: 0.28 um on M6, about
# five tracks. With 391 stacks a rail in each bank, the three-cut stack
# (V5, V6, V7 at 11.8, 8.2 and 8.2 ohm a cut) adds about 0.03 ohm, a few
# millivolts at the bank's current.
define_pdn_grid -name banks -macro -cells lwaftr_bank -voltage_domains CORE -grid_over_pg_pins
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch 0.114 -max_rows 3

# Own SRAMs and register files
# Their supply pins are M4 bars, crossed here by an M5 grid of their own that
# the M8 straps feed.
define_pdn_grid -name memories -macro -cells {fakeram7_2048x39 fakeregfile_64x64} -voltage_domains CORE \
  -halo {1 1 1 1} -grid_over_boundary
add_pdn_stripe -grid memories -layer M5 -width 0.216 -spacing 0.216 -pitch 2.88 -offset 0.6
add_pdn_connect -grid memories -layers {M4 M5}
# The prefix register files stand at the spine's mouth, where the result
# nets enter the east strip on M6: their stacks are held to three rows too.
add_pdn_connect -grid memories -layers {M5 M8} -cut_pitch 0.114 -max_rows 3

pdngen

# Spine straps
# Outside its islands the spine has no rows, so its M5 straps and their via
# stacks feed nothing and would only take M5 tracks from the bank pins.
set spine_x0 [ord::microns_to_dbu $west_column]
set spine_x1 [ord::microns_to_dbu [expr {$west_column + $cluster_width}]]
set spine_y0 [ord::microns_to_dbu $spine_bottom]
set spine_y1 [ord::microns_to_dbu $spine_top]
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox xMin] < $spine_x0 || [$sbox xMax] > $spine_x1 || [$sbox yMin] < $spine_y0 || [$sbox yMax] > $spine_y1} {
        continue
      }
      set x [ord::dbu_to_microns [expr {([$sbox xMin] + [$sbox xMax]) / 2}]]
      set in_island 0
      foreach island $islands {
        if {$x >= [lindex $island 0] && $x <= [lindex $island 1]} {
          set in_island 1
        }
      }
      if {!$in_island} {
        odb::dbSBox_destroy $sbox
        incr removed
      }
    }
  }
}
utl::report "Spine: $removed supply shapes removed outside the islands"

# Lane straps
# Inside the lane the core grid put an M5 strap of each net every 4.32 um,
# each with a via stack from every rail it crosses up to M5 and its M3
# landing pads: about 1,080 stacks in 16 rows. Of the lane's router
# violations 57 of 61 after the fifth iteration (230 of 270 after the
# fourth) lie within 0.15 um of such a strap, where only 22% of the lane's
# length is (make build of 643b965, run top-route-spread). The lane's cells
# are repeaters, so one strap of each net in every lane_strap_step feeds its
# rails; the others go with their vias from M2 to M8 and their landing pads
# on M3 to M7. At 17.28 um between
# straps a rail carries a few repeaters' current over 8.64 um of M1 and M2.
set lane_strap_step 4
set lane_removed 0
lassign [lindex $islands 0] lane_left lane_right
set lane_x0 [ord::microns_to_dbu $lane_left]
set lane_x1 [ord::microns_to_dbu $lane_right]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  # the net's M5 straps across the lane, by their x span
  set spans {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M5"} {
        continue
      }
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      if {$x < $lane_x0 || $x > $lane_x1 || [$sbox yMin] < $spine_y0 || [$sbox yMax] > $spine_y1} {
        continue
      }
      lappend spans [list [$sbox xMin] [$sbox xMax]]
    }
  }
  set spans [lsort -unique -integer -index 0 $spans]
  set drop {}
  set index 0
  foreach span $spans {
    if {$index % $lane_strap_step != 0} {
      lappend drop $span
    }
    incr index
  }
  # the dropped straps and every via on them above M1
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox yMin] < $spine_y0 || [$sbox yMax] > $spine_y1} {
        continue
      }
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ni {M2 M3 M4 M5 M6 M7}} {
          continue
        }
      } elseif {[[$sbox getTechLayer] getName] ni {M3 M4 M5 M6 M7}} {
        continue
      }
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      foreach span $drop {
        if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
          odb::dbSBox_destroy $sbox
          incr lane_removed
          break
        }
      }
    }
  }
  utl::report "Lane: $net_name keeps [expr {[llength $spans] - [llength $drop]}] of [llength $spans] M5 straps"
}
utl::report "Lane: $lane_removed supply shapes removed"

# Connectivity
# The platform gives M8 and M9 no resistance, which stops the grid checker
# (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
check_power_grid -net VDD
check_power_grid -net VSS
