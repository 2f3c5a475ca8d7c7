source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/stage_report.tcl
source $flow_dir/clock_report.tcl
set mode $::env(TOP_MODE)

read_db $build/5_eco.odb
set_routing_layers -signal $top_min_layer-$top_max_layer -clock $top_clock_min_layer-$top_max_layer

# the database and DEF are written before extraction, which drops the router's patches
if {$mode eq "func"} {
  write_db $build/6_final.odb
  write_def $build/6_final.def
  write_verilog $build/6_final.v
  check_wiring
  drt::check_drc -output_file $reports/6_final.drc.rpt
}

# one set of extraction rules serves both corners
if {$mode eq "func"} {
  extract_parasitics -ext_model_file $kit_rc_rules
  write_spef $build/6_final.spef
}
foreach corner {SS FF} {
  read_spef -corner $corner $build/6_final.spef
}

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
stage_report 6_final.$mode
if {$mode eq "func"} {
  clock_tree_report $reports/6_final.clock_tree.txt
}
