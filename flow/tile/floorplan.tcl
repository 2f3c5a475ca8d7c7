set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/kit.tcl
source $flow_dir/../common/load.tcl
source $flow_dir/settings.tcl
set build $::env(TILE_BUILD)
set reports $build/reports

read_kit_lefs $tile_vts
read_kit_libs SS $tile_vts
read_verilog $build/1_synth.v
link_design $tile_top
read_sdc $::env(TILE_SDC)

# outline from the synthesized area, the growth still to come and the utilization target
set cell_area [standard_cell_area]
set block_area [macro_area]
set core_height [expr {$tile_die_height - 2 * $tile_core_margin}]
if {$tile_core_width eq ""} {
  set needed [expr {($cell_area * $tile_growth + $block_area) / $tile_utilization / $core_height}]
  set core_width [expr {round($needed / $tile_width_step) * $tile_width_step}]
} else {
  set core_width $tile_core_width
}
set die_width [expr {$core_width + 2 * $tile_core_margin}]
set die_height $tile_die_height
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $tile_core_margin $tile_core_margin [expr {$die_width - $tile_core_margin}] [expr {$die_height - $tile_core_margin}]]
source $kit_dir/openRoad/make_tracks.tcl

set report [open $reports/2_floorplan_outline.txt w]
puts $report [format "synthesized cell area   %9.1f um2" $cell_area]
puts $report [format "macro area              %9.1f um2" $block_area]
puts $report [format "growth to routing       %9.2f" $tile_growth]
puts $report [format "utilization target      %9.2f" $tile_utilization]
puts $report [format "core                    %9.2f x %.2f um" $core_width $core_height]
puts $report [format "die                     %9.2f x %.2f um" $die_width $die_height]
puts $report [format "utilization at routing  %9.1f %%" [expr {100 * ($cell_area * $tile_growth + $block_area) / ($core_width * $core_height)}]]
close $report

source $flow_dir/macros.tcl

tapcell -distance $tile_tap_distance \
  -tapcell_master $kit_tap_master -endcap_master $kit_tap_master \
  -halo_width_x $tile_macro_halo_x -halo_width_y $tile_macro_halo_y

source $flow_dir/pins.tcl
source $flow_dir/pdn.tcl
source $flow_dir/scan_swap.tcl

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
