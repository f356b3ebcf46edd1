# Abstract LEF and final netlists of one level, from its routed database

source [file join [file dirname [info script]] kit.tcl]
set_thread_count 2

set level $::env(HANDOFF_LEVEL)
set handoff_dir $::env(HANDOFF_DIR)
set layout_dir $::env(HANDOFF_LAYOUT)

need_file $layout_dir/final.odb
read_db $layout_dir/final.odb
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "handoff: $layout_dir/final.odb holds [$block getName], not $level"
}
file mkdir $handoff_dir/$level

# LEF abstract
# Occupied layers are bloated to full blockages over the outline, so that
# the parent routes nothing through them. Pins and supply pins keep their
# own shapes.
write_abstract_lef -bloat_occupied_layers $handoff_dir/$level/$level.lef

# Netlists
# Taps, decaps and fillers have no signal pin. They stay in the netlist with
# supply pins, which LVS compares, and are left out of the logical one.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $handoff_dir/$level/$level.v
write_verilog -include_pwr_gnd $handoff_dir/$level/${level}_pg.v
