set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/kit.tcl
source $flow_dir/../common/load.tcl
source $flow_dir/../tile/settings.tcl
set out_dir $::env(TILE_ABSTRACT_DIR)
set corner $::env(TILE_VIEW_CORNER)

# the LEF, or with a corner named the timing view at that corner
if {$corner eq ""} {
  read_db $::env(TILE_DB)
  write_abstract_lef -bloat_occupied_layers $out_dir/dbf_tile.lef
  exit
}

# Each view is written in a session with its corner alone: with several
# corners loaded every view takes the slow clock-to-output, which hides hold
# misses at the top.
read_kit_libs $corner $tile_vts
read_db $::env(TILE_DB)

# the view is timed from the tile's pins: drop the driving cells, which would
# count a port's driver into every arc, and the assumed insertion delay, which
# the top's tree takes up instead
set source [open $::env(TILE_SDC)]
set constraints [open $out_dir/dbf_tile_view.sdc w]
foreach line [split [read $source] \n] {
  if {[regexp {^\s*(set_driving_cell|set_clock_latency)\M} $line]} continue
  puts $constraints $line
}
close $source
close $constraints
read_sdc $out_dir/dbf_tile_view.sdc

source $kit_rc_tcl
estimate_parasitics -placement
write_timing_model -library_name dbf_tile_[string tolower $corner] -cell_name dbf_tile \
  $out_dir/dbf_tile_[string tolower $corner].lib
