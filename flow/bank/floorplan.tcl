# Bank partition floorplan

source flow/bank/settings.tcl
source flow/common/load.tcl
source flow/common/scan.tcl

load_kit SS $bank_macros
read_verilog $bank_dir/synth.v
link_design lwaftr_bank
read_sdc $bank_sdc
kit_dont_use

set db [ord::get_db]
set block [ord::get_db_block]

# scan flops
scan_replace scan_en

# outline
# Each replica is a logic channel between two SRAM columns, two SRAMs high,
# and the south band below them carries the port registers and the write bus.
set sram [$db findMaster fakeram_256x128]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]
set site_width 0.054
set row_height 0.270

# The core sits one row inside the die at the south and north edges, so that
# the outermost rails and their vias lie wholly inside the die.
set die_width [expr {ceil((4 * $sram_width + 2 * $channel_um) / $site_width) * $site_width}]
set core_height [expr {ceil((2 * $sram_height + $south_band_um) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $row_height}]
set core_top [expr {$core_height + $row_height}]
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "0 $row_height $die_width $core_top" -site asap7sc7p5t
source $::kit_dir/openRoad/make_tracks.tcl

# SRAM columns
# The stacks stand flush with the north edge, on the M4 pin pitch, so that
# every SRAM pin lies on a routing track.
set m4_pitch 0.048
set north_y [expr {floor(($core_top - $sram_height) / $m4_pitch) * $m4_pitch}]

# The two SRAMs of a column stand one M4 pitch apart. The north one's
# lowest pin lies 0.048 um above its edge, and the south one's blockage is
# wide metal, which needs 0.072 um.
set south_y [expr {$north_y - $sram_height - $m4_pitch}]
set column_x(u_up,west) 0
set column_x(u_up,east) [expr {$sram_width + $channel_um}]
set column_x(u_dn,west) [expr {2 * $sram_width + $channel_um}]
set column_x(u_dn,east) [expr {$die_width - $sram_width}]

# West columns are mirrored so that their pins, on the macro's left edge,
# face the channel.
set orient(west) MY
set orient(east) R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {^(u_up|u_dn)\.g_sram\\?\[([0-3])\\?\]\.} $name -> replica slot]} {
    error "floorplan: SRAM $name is not in a replica's slot"
  }
  set column [expr {$slot < 2 ? "west" : "east"}]
  set y [expr {$slot % 2 == 0 ? $south_y : $north_y}]
  place_macro -macro_name $name -location "$column_x($replica,$column) $y" \
    -orientation $orient($column)
  $inst setPlacementStatus FIRM
}

# crossing strip
# The band below the middle columns gets no rows, so that it has few rails or
# grid vias and M2 to M4 are left to the nets between the replicas. Only the
# lowest row runs through: its two rails are all that joins the M5 straps
# over the middle columns, and the SRAMs under them, to the rest of the grid.
# Without it, sign-off found VDD and VSS each in pieces, with the supplies of
# the four middle SRAMs cut off (run bank-signoff). A hard blockage keeps
# cells out of the row's strip part.
set strip_west [ord::microns_to_dbu $column_x(u_up,east)]
set strip_east [ord::microns_to_dbu [expr {$column_x(u_dn,west) + $sram_width}]]
set strip_top [ord::microns_to_dbu $south_y]
set core_bottom [[$block getCoreArea] yMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $strip_top} {
    continue
  }
  if {[$box yMin] == $core_bottom} {
    set strip_blockage [odb::dbBlockage_create $block $strip_west [$box yMin] $strip_east [$box yMax]]
    continue
  }
  set site [$row getSite]
  set step [$site getWidth]
  set name [$row getName]
  set row_orient [$row getOrient]
  lassign [$row getOrigin] x y
  set east_x [expr {$x + (($strip_east - $x + $step - 1) / $step) * $step}]
  set west_sites [expr {($strip_west - $x) / $step}]
  set east_sites [expr {([$box xMax] - $east_x) / $step}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site $x $y $row_orient HORIZONTAL $west_sites $step
  odb::dbRow_create $block ${name}_east $site $east_x $y $row_orient HORIZONTAL $east_sites $step
}

# taps and keep-outs
# The rows are cut back from every SRAM by the keep-out's width, and further
# at the pin edges, which are the only SRAM sides that face rows east or west.
# The read data nets leave their pins there on M4 and climb to the capture
# registers in the same column as the address and write data nets that rise
# past them to the upper pins. In run bank-port-delay, with cells 2 um from
# the edge, one read data net was left only the M5 track over the SRAM's
# edge, whose via reaches into the SRAM's M4. Without rows, that column
# carries no cells and no pin access. A placement blockage there made global
# placement diverge (GPL-0305), since it counts every blockage into the south
# band's region.
tapcell -distance $tap_distance_um \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $pin_edge_keepout_um \
  -halo_width_y $macro_halo_um

# The strip's part of the lowest row takes no cells, so its taps go too.
set strip_taps 0
foreach inst [$block getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] == $core_bottom && [$box xMin] >= $strip_west && [$box xMax] <= $strip_east} {
    odb::dbInst_destroy $inst
    incr strip_taps
  }
}
utl::info FLW 112 "Lowest row kept through the crossing strip, $strip_taps taps removed from it."

# power grid
source flow/bank/pdn.tcl

# pins
# Every signal pin is on the south edge on M5. None lies below the middle
# columns, whose strip of band carries the nets between the replicas, and
# the pin fields stop short of the strip's two mouths, where those nets
# enter it. Each replica's lookup pins lie below its own channel, where
# their logic is. The write port goes to both replicas, so its data is
# split between the outer ends of the two fields, low half and controls
# west and high half east, which gives both halves of the band about the
# same number of port registers. The clock is at the centre, between the
# replicas' trees.
set middle [expr {$die_width / 2}]
set west_end [expr {$column_x(u_up,east) - $mouth_clearance_um}]
set east_start [expr {$column_x(u_dn,west) + $sram_width + $mouth_clearance_um}]

set write_width [llength [get_ports wr_data*]]
set write_west [get_ports {wr_valid wr_read wr_swap wr_replica* wr_bucket* wr_slot*}]
set write_east {}
for {set bit 0} {$bit < $write_width} {incr bit} {
  if {$bit < $write_width / 2} {
    lappend write_west [get_ports "wr_data\[$bit\]"]
  } else {
    lappend write_east [get_ports "wr_data\[$bit\]"]
  }
}
set upstream_pins [llength [get_ports {up_req_* up_res_*}]]
set downstream_pins [llength [get_ports {dn_req_* dn_res_*}]]
set upstream_start [expr {$west_end * [llength $write_west] / ($upstream_pins + [llength $write_west])}]
set east_field [expr {$die_width - $east_start}]
set downstream_end [expr {$east_start + $east_field * $downstream_pins / ($downstream_pins + [llength $write_east])}]

# Pins keep 0.1 um off the M5 supply straps.
set exclusions {-exclude left:* -exclude right:* -exclude top:*}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5"} {
        set x1 [expr {[ord::dbu_to_microns [$wire xMin]] - 0.1}]
        set x2 [expr {[ord::dbu_to_microns [$wire xMax]] + 0.1}]
        lappend exclusions -exclude bottom:$x1-$x2
      }
    }
  }
}

set_io_pin_constraint -pin_names $write_west -region bottom:0-$upstream_start
set_io_pin_constraint -pin_names {up_req_* up_res_*} -region bottom:$upstream_start-$west_end
set_io_pin_constraint -pin_names {dn_req_* dn_res_*} -region bottom:$east_start-$downstream_end
set_io_pin_constraint -pin_names $write_east -region bottom:$downstream_end-$die_width
set_io_pin_constraint -pin_names {clk} \
  -region bottom:[expr {$middle - 1}]-[expr {$middle + 1}]

# Chain i is stitched in the i-th strip of flops from the west, so its scan
# input and output share the i-th eighth of the edge.
set eighth [expr {$die_width / 8}]
for {set chain 0} {$chain < 8} {incr chain} {
  set_io_pin_constraint -pin_names [get_ports "scan_in\[$chain\] scan_out\[$chain\]"] \
    -region bottom:[expr {$chain * $eighth}]-[expr {($chain + 1) * $eighth}]
}

# Pins stand at least three M5 tracks apart. At two tracks the placer had
# packed the write and downstream pins against the strip's mouths, where
# detailed routing failed.
place_pins -hor_layers M4 -ver_layers M5 {*}$exclusions \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks

# supply pins
# Every M5 strap is a pin of its net, so the top reaches the grid from M6
# anywhere over the bank. The pin placer also gives each supply port a
# small pin on the south edge, which is removed.
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $supply $net]
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  $bterm setIoType INOUT
  $bterm setSigType [$supply getSigType]
  $bterm setSpecial
  foreach swire [$supply getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} {
        continue
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      $bpin setPlacementStatus FIRM
    }
  }
}

# report
set macro_area 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$die_width * $core_height}]
utl::info FLW 110 [format "Outline %.3f x %.3f um, aspect %.3f, core %.0f um2." \
  $die_width $die_height [expr {$die_height / $die_width}] $core_area]
utl::info FLW 111 [format "Macros %.0f um2, cells and taps %.0f um2, utilization %.1f%%." \
  $macro_area $cell_area [expr {100 * ($macro_area + $cell_area) / $core_area}]]

write_db $bank_dir/floorplan.odb
