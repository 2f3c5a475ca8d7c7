set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# macro corners sit on a grid common to rows, sites and the M4/M5 tracks, so pins land on tracks
proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}
proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

# alignment SRAM against the west edge, mirrored so that its pins face east into the tile
set align [find_macro $tile_align_master]
set align_master [$align getMaster]
set align_width [ord::dbu_to_microns [$align_master getWidth]]
set align_height [ord::dbu_to_microns [$align_master getHeight]]
set align_x [snap_up $core_left $tile_macro_grid]
set align_y [snap_down [expr {$core_top - $align_height}] $tile_macro_grid]
place_macro -macro_name [$align getName] -location [list $align_x $align_y] -orientation MY -exact

# weight register file beside the MAC, north edge, pins facing west towards it
set weight [find_macro $tile_weight_master]
set weight_master [$weight getMaster]
set weight_height [ord::dbu_to_microns [$weight_master getHeight]]
set weight_x [snap_up [expr {$align_x + $align_width + $tile_weight_offset_x}] $tile_macro_grid]
set weight_y [snap_down [expr {$core_top - $weight_height}] $tile_macro_grid]
place_macro -macro_name [$weight getName] -location [list $weight_x $weight_y] -orientation R0 -exact

foreach macro [list $align $weight] {
  $macro setPlacementStatus FIRM
}

# keep-outs: no rows and no cells within the halo, which leaves a channel for the pins' buffers
proc macro_keepout {inst x y} {
  set box [$inst getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x0 [expr {max([$box xMin] - [ord::microns_to_dbu $x], [$core xMin])}]
  set y0 [expr {max([$box yMin] - [ord::microns_to_dbu $y], [$core yMin])}]
  set x1 [expr {min([$box xMax] + [ord::microns_to_dbu $x], [$core xMax])}]
  set y1 [expr {min([$box yMax] + [ord::microns_to_dbu $y], [$core yMax])}]
  odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1 $inst
}
foreach macro [list $align $weight] {
  macro_keepout $macro $tile_macro_halo_x $tile_macro_halo_y
}
