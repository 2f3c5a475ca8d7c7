set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/kit.tcl
source $flow_dir/../common/load.tcl
source $flow_dir/settings.tcl
set build $::env(TILE_BUILD)
set views $build/views
set corner $::env(TILE_VIEW_CORNER)

# the abstract, in a session of its own
if {$corner eq ""} {
  read_db $build/6_final.odb
  write_abstract_lef -bloat_occupied_layers $views/$tile_top.lef
  exit
}

# One corner a session: with several loaded, every view takes the slow corner's clock-to-output,
# which hides hold misses at the top.
read_kit_libs $corner $tile_vts
read_db $build/6_final.odb

# The view is timed from the tile's pins, so the driving cells go: write_timing_model would
# count a port's driver into every arc.
set source [open $::env(TILE_SDC)]
set constraints [open $views/${tile_top}_views.sdc w]
foreach line [split [read $source] \n] {
  if {[regexp {^\s*set_driving_cell\M} $line]} continue
  puts $constraints $line
}
close $source
close $constraints
set ::clock_tree_built 1
read_sdc $views/${tile_top}_views.sdc
set_propagated_clock [all_clocks]
read_spef $views/$tile_top.spef

write_timing_model -library_name ${tile_top}_$corner -cell_name $tile_top $views/${tile_top}_$corner.lib
