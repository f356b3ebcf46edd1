# Bank partition, settings of the OpenROAD stages

set_thread_count 6

# files
set bank_dir build/bank
set bank_sdc constraints/lwaftr_bank_func.sdc
set abstract_sdc flow/bank/abstract.sdc
set bank_macros {fakeram_256x128}

# floorplan
set channel_um 34.48
set south_band_um 8
set macro_halo_um 2
set pin_edge_keepout_um 3.5
set tap_distance_um 25

# pins
set mouth_clearance_um 4
set pin_spacing_tracks 3

# power grid
set strap_width_um 0.12
set strap_spacing_um 0.072
set strap_pitch_um 5.4

# routing
set min_routing_layer M2
set max_routing_layer M5
set routing_adjustment 0.25

# placement
set place_density 0.60
