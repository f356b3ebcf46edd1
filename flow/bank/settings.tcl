# Bank partition, settings of the OpenROAD stages

set_thread_count 6

# files
set bank_dir build/bank
set bank_sdc constraints/lwaftr_bank_func.sdc
set abstract_sdc flow/bank/abstract.sdc
set bank_macros {fakeram_256x128}

# floorplan
set channel_um 35.65
set south_band_um 11
set macro_halo_um 2
set tap_distance_um 25

# power grid
set strap_width_um 0.12
set strap_spacing_um 0.072
set strap_pitch_um 5.4

# routing
set min_routing_layer M2
set max_routing_layer M5

# placement
set place_density 0.60
