set tile_top dbf_tile
set tile_vts {RVT LVT}

# outline
set tile_utilization 0.52
set tile_growth 1.30
set tile_growth_after_place 1.10
set tile_die_height 97.2
set tile_core_width ""
set tile_width_step 2.16
set tile_core_margin 2.16
set tile_macro_grid 2.16

# macros
set tile_align_master fakeram_256x128
set tile_weight_master fakeregfile_64x64
set tile_weight_offset_x 40.0
set tile_macro_halo_x 4.0
set tile_macro_halo_y 2.0

# routing and pins
set tile_min_layer M2
set tile_max_layer M6
set tile_pin_layers {M3 M5}
set tile_pin_edge_margin 2.0
set tile_signal_pins 241

# power grid
set tile_strap_pitch 5.4

# taps
set tile_tap_distance 25

# placement
set tile_place_density 0.60
set tile_setup_margin 20

# scan
set tile_scan_chains 3
set tile_scan_stitched 0
