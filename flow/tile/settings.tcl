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

# clock tree and repair after it
set tile_clocks {sample_clk fabric_clk}
set tile_clock_min_layer M4
set tile_clock_wire_layer M5
set tile_clock_root_buffer BUFx12_ASAP7_75t_R
set tile_clock_buffers {BUFx12_ASAP7_75t_R}
set tile_sram_clock_buffer BUFx8_ASAP7_75t_R
set tile_hold_margin 10

# routing
set tile_routing_adjustment 0.25
set tile_route_setup_margin 10
set tile_fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# eco on the routed tile
set tile_eco_setup_margin 0
set tile_eco_hold_margin 0

# scan
set tile_scan_chains 3
set tile_scan_stitched 1
set tile_sync_first_stages {*_sync.meta*}
set tile_scan_enable_buffer BUFx4_ASAP7_75t_R
set tile_scan_enable_fanout 24
