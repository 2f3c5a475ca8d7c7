# The top's hand-off views: its abstract, and one timing view a corner from its routed database,
# the tiles by their own views at the same corner.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/kit.tcl
source $flow_dir/../common/load.tcl
source $flow_dir/settings.tcl
set build $::env(TOP_BUILD)
set views $build/views
set corner $::env(TOP_VIEW_CORNER)
set top dbf_top

# the abstract, in a session of its own
if {$corner eq ""} {
  read_db $build/6_final.odb
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  exit
}

# One corner a session: with several loaded, every view takes the slow corner's clock-to-output,
# which hides hold misses wherever the view is used.
read_kit_libs $corner $top_vts
read_liberty $::env(TILE_VIEW_DIR)/dbf_tile_$corner.lib
read_db $build/6_final.odb

# The view is timed from the top's pins, so the driving cells go: write_timing_model would
# count a port's driver into every arc.
set source [open $::env(TOP_SDC)]
set constraints [open $views/${top}_views.sdc w]
foreach line [split [read $source] \n] {
  if {[regexp {^\s*set_driving_cell\M} $line]} continue
  puts $constraints $line
}
close $source
close $constraints
set ::clock_tree_built 1
read_sdc $views/${top}_views.sdc
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
