source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_verilog $::env(TOP_NETLIST)
link_design $top_design
read_sdc $::env(TOP_SDC)
source $kit_rc_tcl

# die from the tile outline
set block [ord::get_db_block]
set tiles [top_tiles]
if {[llength $tiles] != 8} {
  error "expected eight instances of $top_tile_master, found [llength $tiles]"
}
set master [[lindex $tiles 0] getMaster]
set tile_width [$block dbuToMicrons [$master getWidth]]
set tile_height [$block dbuToMicrons [$master getHeight]]
set column_pitch [expr {$top_align_step * ceil(($tile_width + $top_channel) / $top_align_step - 1e-6)}]
set channel [expr {$column_pitch - $tile_width}]
if {$channel > $top_channel_limit} {
  error "channel of [format %.3f $channel] um is over the limit of $top_channel_limit um"
}
set die_width [expr {$top_site_width * ceil((3 * $column_pitch + $tile_width) / $top_site_width - 1e-6)}]
set spine_bottom $tile_height
set spine_top [expr {$tile_height + $top_spine_height}]
set die_height [expr {2 * $tile_height + $top_spine_height}]
puts [format "floorplan: tile %.3f x %.3f um, channel %.3f um, die %.3f x %.3f um" \
  $tile_width $tile_height $channel $die_width $die_height]

initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $top_min_layer-$top_max_layer

# tiles: 0 to 3 above the spine from west to east, 7 to 4 mirrored below it
foreach tile $tiles {
  regexp {(\d+)$} [$tile getName] -> position
  if {$position < 4} {
    set column $position
    set y $spine_top
    set orientation R0
  } else {
    set column [expr {7 - $position}]
    set y 0
    set orientation MX
  }
  set x [expr {$column * $column_pitch}]
  place_macro -macro_name [$tile getName] -location [list $x $y] -orientation $orientation -exact
  $tile setPlacementStatus FIRM
}

# rows stay out of the channels, which are too narrow for taps
tapcell -distance $top_tap_distance \
  -tapcell_master $kit_tap_master -endcap_master $kit_tap_master \
  -halo_width_x [expr {$channel / 2}] -halo_width_y $top_tile_halo

source $flow_dir/pins.tcl

# plain flops become their scan twins, as in the tile
source $flow_dir/../tile/scan_swap.tcl

source $flow_dir/pdn.tcl

# tile positions
foreach tile $tiles {
  set box [$tile getBBox]
  puts [format "%s %s at (%.3f %.3f) to (%.3f %.3f)" [$tile getName] [$tile getOrient] \
    [$block dbuToMicrons [$box xMin]] [$block dbuToMicrons [$box yMin]] \
    [$block dbuToMicrons [$box xMax]] [$block dbuToMicrons [$box yMax]]]
}

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
