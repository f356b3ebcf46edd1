# Bank power grid

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# The vertical M5 straps take the rails' vias. They become the bank's supply
# pins once the signal pins are placed.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width_um -spacing $strap_spacing_um \
  -pitch $strap_pitch_um -offset [expr {$strap_pitch_um / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAMs
# The core straps run over the SRAMs and drop onto their M4 supply pins.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo "$macro_halo_um $macro_halo_um $macro_halo_um $macro_halo_um"
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

