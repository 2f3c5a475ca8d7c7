set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/kit.tcl
source $flow_dir/../common/load.tcl
source $flow_dir/settings.tcl
set build $::env(TILE_BUILD)
set reports $build/reports

read_kit_libs {SS FF} $tile_vts
read_db $build/2_floorplan.odb
read_sdc $::env(TILE_SDC)
source $kit_rc_tcl
set_dont_use $kit_dont_use
set_routing_layers -signal $tile_min_layer-$tile_max_layer -clock $tile_min_layer-$tile_max_layer

global_placement -timing_driven -density $tile_place_density
source $flow_dir/scan_stitch.tcl

# every switching port gets its own buffer, then slew, load and fanout repair
buffer_ports
repair_design

# setup slack in hand for the skew and derated tree still to come
repair_timing -setup -setup_margin $tile_setup_margin
detailed_placement
optimize_mirroring
check_placement

source $flow_dir/report.tcl
report_placed [file join $reports 3_place]

write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v

# a trial global route for congestion alone; the database above stays unrouted
utl::teeStringBegin
global_route -allow_congestion -verbose
set routing [utl::teeStringEnd]
set output [open $reports/3_place.congestion.txt w]
puts $output $routing
close $output
