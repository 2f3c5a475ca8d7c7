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
set top_place_spread 1
set top_port_buffer BUFx3_ASAP7_75t_L
# the clocks get their trees and scan_en the stitching script's tree, none a port buffer
set top_unbuffered_ports {sample_clk fabric_clk scan_en}
set top_west_end_modules {
  u_fifo.* u_feed.* u_frame_release.* u_pulse_timer.* u_egress.* u_ahb_slave.* u_global_regs.*
  u_mirror.* u_apply_control.* u_bank_arm_sync.* u_sample_reset_* u_fabric_reset_*
}
set top_station_half_width 8.0

# scan
set top_sync_first_stages {*_sync.meta*}
set top_scan_head {u_fabric_scan_pipe.*}
set top_scan_enable_buffer BUFx4_ASAP7_75t_R
set top_scan_enable_fanout 24
set top_scan_enable_trunk_buffer BUFx12f_ASAP7_75t_R
set top_scan_enable_trunk_fanout 8
set top_scan_link_buffer BUFx2_ASAP7_75t_R
set top_scan_link_buffers 2

# spare cells, a cluster per group of the spine's logic
set top_spare_cells {
  INVx2_ASAP7_75t_R 4
  BUFx2_ASAP7_75t_R 2
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  AOI21x1_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1
  AOI22x1_ASAP7_75t_R 1
  OAI22x1_ASAP7_75t_R 1
  XOR2x1_ASAP7_75t_R 1
  XNOR2x1_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 2
  DFFASRHQNx1_ASAP7_75t_R 2
}
set top_spare_clusters {
  ahb u_ahb_slave.*
  regs {u_global_regs.* u_apply_control.* u_mirror.*}
  fifo u_fifo.*
  egress {u_egress.* u_feed.*}
  timers {u_pulse_timer.* u_frame_release.*}
  station1 u_station_1.*
  station2 u_station_2.*
  station3 u_station_3.*
  station4 u_station_4.*
  station5 u_station_5.*
  station6 u_station_6.*
  station7 u_station_7.*
}
set top_spare_tie_low TIELOx1_ASAP7_75t_R
set top_spare_tie_high TIEHIx1_ASAP7_75t_R

# clock tree and repair after it
set top_clock_min_layer M4
set top_clock_segment 160.0
set top_clock_trunk_buffer BUFx16f_ASAP7_75t_R
set top_clock_trunk_layers M6-M7
set top_clock_root_buffer BUFx12_ASAP7_75t_R
set top_clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set top_clock_max_skew 20
set top_clock_delay_buffer BUFx2_ASAP7_75t_R
set top_clock_gated_trees 1
set top_clock_delay_step 22
set top_clock_balance_rounds 12
set top_setup_margin 20
set top_hold_margin 10

# routing
set top_routing_adjustment 0.25
set top_route_setup_margin 10
set top_route_hold_margin 10
set top_routed_hold_margin 5

# eco on the routed top
set top_eco_setup_margin 5
set top_eco_hold_margin 5
set top_fill_cells {
  DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
}

# static drop estimate
set top_supply_voltage 0.7
set top_tile_power 0.020
set top_bump_pitch 50.0
set top_bump_pad 16.0
set top_m8_m9_resistance 0.01
