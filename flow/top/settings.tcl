set top_design dbf_top
set top_tile_master dbf_tile
set top_vts {RVT LVT}

# floorplan
set top_spine_height 48.6
set top_channel_limit 10.0
set top_channel 4.32
set top_site_width 0.054
set top_align_step 0.432
set top_tile_halo 0.54

# routing and pins
set top_min_layer M2
set top_max_layer M7
set top_pin_layers {M4 M6}

# power grid
set top_rail_width 0.018
set top_strap_m5 {0.12 10.8}
set top_strap_m6 {0.288 10.8}
set top_strap_m7 {0.544 10.8}
set top_strap_m8 {1.6 5.4}
set top_strap_m9 {1.6 5.4}
set top_cut_pitch_m7 0.078
set top_cut_pitch_m9 0.114

# taps
set top_tap_distance 25

# placement
set top_place_density 0.40
set top_west_end_modules {
  u_fifo.* u_feed.* u_frame_release.* u_pulse_timer.* u_egress.* u_ahb_slave.* u_global_regs.*
  u_mirror.* u_apply_control.* u_bank_arm_sync.* u_sample_reset_* u_fabric_reset_*
}
set top_station_half_width 8.0

# static drop estimate
set top_supply_voltage 0.7
set top_tile_power 0.020
set top_bump_pitch 50.0
set top_bump_pad 16.0
set top_m8_m9_resistance 0.01
