set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/kit.tcl
source $flow_dir/../common/load.tcl
source $flow_dir/settings.tcl
set build $::env(TILE_BUILD)
set handoff_sdc $::env(TILE_HANDOFF_SDC)

# the routed tile as the final session sees it when the constraints are read
read_kit_libs {SS FF} $tile_vts
read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]

write_sdc -digits 4 $handoff_sdc.written
set input [open $handoff_sdc.written]
set lines [split [string trimright [read $input] \n] \n]
close $input

# Drop the library from set_driving_cell. The writer names the slow library, so a session that
# reads only the fast one would lose the drivers. The cell name alone finds each corner's own.
set output [open $handoff_sdc w]
puts $output "# written from the routed database by flow/tile/handoff_sdc.tcl"
foreach line $lines {
  if {[string match "# generated-by*" $line]} {
    continue
  }
  if {[string match set_driving_cell* $line]} {
    regsub { -library \S+} $line {} line
  }
  puts $output $line
}
close $output
file delete $handoff_sdc.written
