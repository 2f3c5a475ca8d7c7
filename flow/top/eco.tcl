source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/stage_report.tcl

read_db $build/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $kit_rc_tcl
source $::env(PNR_HOOKS)
estimate_from_extraction_rules $kit_rc_rules
set_dont_use $kit_dont_use
set_routing_layers -signal $top_min_layer-$top_max_layer -clock $top_clock_min_layer-$top_max_layer

# what is left on the extracted routes, in each mode: setup at SS, hold at both corners, and the
# slew and load limits
proc eco_misses {label} {
  global build top_eco_setup_margin top_eco_hold_margin kit_rc_rules
  extract_parasitics -ext_model_file $kit_rc_rules
  write_spef $build/eco/parasitics.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $build/eco/parasitics.spef
  }
  set misses [dict create]
  foreach {check corner margin} [list max SS $top_eco_setup_margin min SS $top_eco_hold_margin min FF $top_eco_hold_margin] {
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
    puts [format "eco %s: %-5s %s, %d endpoints under the %.0f ps margin%s" $label $kind $corner $count $margin \
      [expr {$count ? [format ", worst %.1f ps" $worst] : ""}]]
  }
  with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
  set count [regexp -all -line {\(VIOLATED\)} $limits]
  dict set misses limits $count
  puts "eco $label: $count slew and load violations"
  return $misses
}

proc eco_total {misses} {
  tcl::mathop::+ {*}[dict values $misses]
}

file mkdir $build/eco
set before [eco_misses "func, before"]
read_sdc $::env(TOP_SHIFT_SDC)
set before_shift [eco_misses "shift, before"]
read_sdc $::env(TOP_SDC)

# The repair runs only where something misses, so that a clean database passes through unchanged.
# Hold in the shift mode is repaired under its own constraints, as at the earlier stages.
if {[eco_total $before] + [eco_total $before_shift] == 0} {
  puts "eco: nothing to repair, the routed database is final as it stands"
} else {
  set limits [expr {[dict get $before limits] + [dict get $before_shift limits] > 0}]
  routed_timing_repair $kit_rc_rules $top_min_layer-$top_max_layer $top_eco_hold_margin $top_eco_setup_margin $limits
  read_sdc $::env(TOP_SHIFT_SDC)
  routed_timing_repair $kit_rc_rules $top_min_layer-$top_max_layer $top_eco_hold_margin 0 0
  read_sdc $::env(TOP_SDC)
  check_placement
  detailed_route -check_only -output_drc $reports/5_eco.drc.rpt -bottom_routing_layer $top_min_layer \
    -top_routing_layer $top_max_layer
  eco_misses "func, after"
  read_sdc $::env(TOP_SHIFT_SDC)
  eco_misses "shift, after"
  read_sdc $::env(TOP_SDC)
}

stage_report 5_eco
write_db $build/5_eco.odb
write_def $build/5_eco.def
