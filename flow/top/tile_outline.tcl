# a stand-in for the tile's abstract until the tile flow has a placed database:
# the planned outline, the pin field and the M6 supply pins, without cells
source [file join [file dirname [file normalize [info script]]] .. common kit.tcl]
set out_dir $::env(TILE_ABSTRACT_DIR)
set width $::env(TILE_WIDTH)
set height $::env(TILE_HEIGHT)

# ports, west to east along the pin field
proc bus {name count} {
  set bits {}
  for {set i 0} {$i < $count} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}
set ring [concat \
  [bus ring_in_sum 48] [bus ring_in_beam 3] ring_in_valid ring_in_frame \
  [bus ring_out_sum 48] [bus ring_out_beam 3] ring_out_valid ring_out_frame]
set config [concat cfg_sel cfg_write [bus cfg_addr 7] [bus cfg_wdata 32] [bus cfg_rdata 32]]
set control [concat sample_rst_n fabric_rst_n sync_tick sync_apply scan_en [bus scan_in 3] [bus scan_out 3]]
set samples [concat [bus sample_data 48] sample_valid]
set signals [concat $ring $config $control $samples]
set middle [expr {[llength $signals] / 2}]
set pins [linsert $signals $middle sample_clk fabric_clk]

# netlist with the tile's ports alone
set stub [open $out_dir/dbf_tile_stub.v w]
puts $stub "module dbf_tile ("
set declarations {}
foreach {name bits direction} {
  sample_clk 1 input fabric_clk 1 input sample_rst_n 1 input fabric_rst_n 1 input
  sample_data 48 input sample_valid 1 input
  ring_in_sum 48 input ring_in_beam 3 input ring_in_valid 1 input ring_in_frame 1 input
  ring_out_sum 48 output ring_out_beam 3 output ring_out_valid 1 output ring_out_frame 1 output
  cfg_sel 1 input cfg_write 1 input cfg_addr 7 input cfg_wdata 32 input cfg_rdata 32 output
  sync_tick 1 input sync_apply 1 input scan_en 1 input scan_in 3 input scan_out 3 output
} {
  set range [expr {$bits > 1 ? "\[[expr {$bits - 1}]:0\] " : ""}]
  lappend declarations "  $direction $range$name"
}
puts $stub [join $declarations ",\n"]
puts $stub ");\nendmodule"
close $stub

read_lef $kit_tech_lef
read_lef [kit_cell_lefs RVT]
read_verilog $out_dir/dbf_tile_stub.v
link_design dbf_tile

initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site $kit_site
source $kit_dir/openRoad/make_tracks.tcl

# pin field, alternating M3 and M5 tracks
set margin 4.0
set step [expr {($width - 2 * $margin) / ([llength $pins] - 1)}]
set index 0
foreach pin $pins {
  set x [expr {$margin + $index * $step}]
  if {$index % 2} {
    set layer M5
    set x [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
  } else {
    set layer M3
    set x [expr {0.009 + 0.036 * round(($x - 0.009) / 0.036)}]
  }
  place_pin -pin_name $pin -layer $layer -location [list $x 0.1] -force_to_die_boundary
  incr index
}

# supply straps that the top joins from above
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# the placed tile uses every layer up to M6 over its whole area
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
foreach layer {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [$tech findLayer $layer] 0 0 [$block micronsToDbu $width] [$block micronsToDbu $height]
}

write_abstract_lef -bloat_occupied_layers $out_dir/dbf_tile.lef
write_def $out_dir/dbf_tile_outline.def
