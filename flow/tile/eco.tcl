set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/kit.tcl
source $flow_dir/../common/load.tcl
source $flow_dir/settings.tcl
source $flow_dir/report.tcl
source $::env(PNR_HOOKS)
set build $::env(TILE_BUILD)
set reports $build/reports
set mode $::env(TILE_ECO_MODE)

# one mode a session, since a second SDC read into a session adds to the first
read_kit_libs {SS FF} $tile_vts
read_db $::env(TILE_ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
source $kit_rc_tcl
set_dont_use $kit_dont_use
set_routing_layers -signal $tile_min_layer-$tile_max_layer -clock $tile_clock_min_layer-$tile_max_layer

# what is left on the extracted routes: setup at SS, hold at both corners, and the slew and
# load limits
proc eco_misses {label} {
  global build mode tile_eco_setup_margin tile_eco_hold_margin kit_rc_rules
  extract_parasitics -ext_model_file $kit_rc_rules
  write_spef $build/eco/$mode.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $build/eco/$mode.spef
  }
  set misses [dict create]
  foreach {check corner margin} [list max SS $tile_eco_setup_margin min SS $tile_eco_hold_margin min FF $tile_eco_hold_margin] {
    set count 0
    set worst ""
    foreach end [find_timing_paths -path_delay $check -corner $corner -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $margin] {
      incr count
      set slack [expr {[$end slack] * 1e12}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    set kind [expr {$check eq "max" ? "setup" : "hold"}]
    dict set misses "$kind $corner" $count
    puts [format "eco %s, %s: %-5s %s, %d endpoints under the %.0f ps margin%s" $mode $label $kind $corner $count \
      $margin [expr {$count ? [format ", worst %.1f ps" $worst] : ""}]]
  }
  with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
  set count [regexp -all -line {\(VIOLATED\)} $limits]
  dict set misses limits $count
  puts "eco $mode, $label: $count slew and load violations"
  return $misses
}

file mkdir $build/eco
if {![info exists ::env(TILE_ECO_OUTPUT)]} {
  eco_misses final
  exit
}
set before [eco_misses before]

# the repair runs only where something misses, so that a clean database passes through unchanged
if {[tcl::mathop::+ {*}[dict values $before]] == 0} {
  puts "eco $mode: nothing to repair, the database passes through unchanged"
} else {
  set limits [expr {[dict get $before limits] > 0}]
  set hold [expr {[dict get $before "hold SS"] + [dict get $before "hold FF"] > 0}]
  routed_timing_repair $kit_rc_rules $tile_min_layer-$tile_max_layer $tile_eco_hold_margin $tile_eco_setup_margin \
    $limits $hold
  check_placement
  eco_misses after
}

set output [file rootname $::env(TILE_ECO_OUTPUT)]
write_db $output.odb
write_def $output.def
write_verilog $output.v
