set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/kit.tcl
source $flow_dir/../common/load.tcl
source $flow_dir/settings.tcl
source $flow_dir/report.tcl
set build $::env(TILE_BUILD)
set reports $build/reports

read_kit_libs {SS FF} $tile_vts
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
source $kit_rc_tcl
set_dont_use $kit_dont_use
set_routing_layers -signal $tile_min_layer-$tile_max_layer -clock $tile_clock_min_layer-$tile_max_layer
set_global_routing_layer_adjustment $tile_min_layer-$tile_max_layer $tile_routing_adjustment

# global route, judged before the detailed route
utl::teeStringBegin
global_route -congestion_report_file $reports/5_global_route.congestion.rpt -verbose
set routing [utl::teeStringEnd]
set output [open $reports/5_global_route.overflow.txt w]
puts $output $routing
close $output
report_placed [file join $reports 5_global_route] -global_routing

# repair on the global routes, scan shift paths included as after the tree
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin $tile_route_setup_margin
repair_timing -hold -hold_margin $tile_hold_margin
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental
report_placed [file join $reports 5_global_route_repaired] -global_routing

detailed_route -output_drc $reports/5_route.drc.rpt -bottom_routing_layer $tile_min_layer \
  -top_routing_layer $tile_max_layer -verbose 1
check_antennas -report_file $reports/5_route.antenna.txt

# fill every gap in the rows; the kit's fillers hold only the rails
filler_placement $tile_fill_cells
global_connect
check_placement
write_db $build/5_route.odb
write_def $build/5_route.def
