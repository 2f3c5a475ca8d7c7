set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/kit.tcl
source $flow_dir/../common/load.tcl
source $flow_dir/settings.tcl
source $flow_dir/report.tcl
set build $::env(TILE_BUILD)
set reports $build/reports
set mode $::env(TILE_MODE)

read_kit_libs {SS FF} $tile_vts
read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]

# the one set of extraction rules serves both corners
extract_parasitics -ext_model_file $kit_rc_rules
write_spef $build/6_final.$mode.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/6_final.$mode.spef
}
report_placed [file join $reports 6_final.$mode] ""

if {$mode eq "func"} {
  clock_tree_report $reports/6_final.clock_tree.txt
  detailed_route -check_only -output_drc $reports/6_final.drc.rpt
  set input [open $reports/6_final.drc.rpt]
  set violations [regexp -all {violation type} [read $input]]
  close $input
  set summary [open $reports/6_final.$mode.summary.txt a]
  puts $summary "router violations $violations"
  close $summary
}
