source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/stage_report.tcl

read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $kit_rc_tcl
source $::env(PNR_HOOKS)
estimate_from_extraction_rules $kit_rc_rules
set_dont_use $kit_dont_use
set_routing_layers -signal $top_min_layer-$top_max_layer -clock $top_clock_min_layer-$top_max_layer
set_global_routing_layer_adjustment $top_min_layer-$top_max_layer $top_routing_adjustment

# global route, judged before the detailed route
utl::teeStringBegin
# the router writes the report only where edges overflow, so an old one must not stay
file delete -force $reports/5_global_route.congestion.rpt
global_route -congestion_report_file $reports/5_global_route.congestion.rpt -verbose
set routing [utl::teeStringEnd]
set output [open $reports/5_global_route.overflow.txt w]
puts $output $routing
close $output
estimate_parasitics -global_routing
stage_report 5_global_route

# repair on the global routes, the shift paths' hold under their own constraints as after the tree
global_route -start_incremental
repair_timing -setup -setup_margin $top_route_setup_margin
repair_timing -hold -hold_margin $top_route_hold_margin
read_sdc $::env(TOP_SHIFT_SDC)
repair_timing -hold -hold_margin $top_route_hold_margin
read_sdc $::env(TOP_SDC)
mend_port_buffers $top_port_buffer
detailed_placement
global_route -end_incremental
repair_antennas
estimate_parasitics -global_routing
stage_report 5_global_route_repaired

# Every gap in the spine's rows is filled before the detailed route, which then keeps clear of
# the decaps' own first metal. The largest cells go first, to keep the count of instances down.
filler_placement $top_fill_cells
global_connect
check_placement

set route_args [list -bottom_routing_layer $top_min_layer -top_routing_layer $top_max_layer]
detailed_route -output_drc $reports/5_route.drc.rpt {*}$route_args -verbose 1

# Hold on extracted parasitics, in both modes: short paths from the sample ports missed hold by
# up to 10 ps after extraction where the global routes had met it with 20 ps to spare. The
# repair leaves slew and load alone, since its design repair also buffers against crosstalk,
# which no limit asks for, and it took 700 buffers.
routed_timing_repair $kit_rc_rules $top_min_layer-$top_max_layer $top_routed_hold_margin 0 0
read_sdc $::env(TOP_SHIFT_SDC)
routed_timing_repair $kit_rc_rules $top_min_layer-$top_max_layer $top_routed_hold_margin 0 0
read_sdc $::env(TOP_SDC)
check_placement
detailed_route -check_only -output_drc $reports/5_route.drc.rpt {*}$route_args
check_antennas -report_file $reports/5_route.antenna.txt

write_db $build/5_route.odb
write_def $build/5_route.def
