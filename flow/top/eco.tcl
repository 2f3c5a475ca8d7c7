source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/stage_report.tcl
set mode $::env(TOP_ECO_MODE)

# One mode a session: a second SDC read into a session adds to the first, so the shift mode would
# keep the functional false paths through the tile scan pins and never time their setup.
read_db $::env(TOP_ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $kit_rc_tcl
source $::env(PNR_HOOKS)
estimate_from_extraction_rules $kit_rc_rules
set_dont_use $kit_dont_use
set_routing_layers -signal $top_min_layer-$top_max_layer -clock $top_clock_min_layer-$top_max_layer

# what is left on the extracted routes: setup at SS, hold at both corners, and the slew and load
# limits
proc eco_misses {label} {
  global build mode top_eco_setup_margin top_eco_hold_margin kit_rc_rules
  extract_parasitics -ext_model_file $kit_rc_rules
  write_spef $build/eco/$mode.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $build/eco/$mode.spef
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
    puts [format "eco %s, %s: %-5s %s, %d endpoints under the %.0f ps margin%s" $mode $label $kind $corner $count \
      $margin [expr {$count ? [format ", worst %.1f ps" $worst] : ""}]]
  }
  with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
  set count [regexp -all -line {\(VIOLATED\)} $limits]
  dict set misses limits $count
  puts "eco $mode, $label: $count slew and load violations"
  return $misses
}

# Delay of each cell on a path, by the arrival at its output less that at its input.
proc path_cell_delays {end} {
  set delays [dict create]
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {$previous ne "" && [lindex $previous 0] eq $cell && [get_property $pin direction] eq "output"} {
      dict set delays $cell [expr {[get_property $point arrival] - [lindex $previous 1]}]
    }
    set previous [list $cell [get_property $point arrival]]
  }
  return $delays
}

proc worst_hold {pin} {
  set worst ""
  foreach corner {SS FF} {
    foreach end [find_timing_paths -to $pin -path_delay min -corner $corner -group_path_count 1] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Setup paths that miss while their hold has room to spare carry hold buffers from an earlier
# stage, placed for a skew that the routed top no longer has. Those buffers come out first, one
# at a time along the path, as long as hold keeps its margin at both corners.
proc recover_hold_buffers {} {
  global top_eco_setup_margin top_eco_hold_margin
  set removed {}
  foreach end [find_timing_paths -path_delay max -corner SS -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $top_eco_setup_margin] {
    set endpoint [get_property $end endpoint]
    set setup_short [expr {$top_eco_setup_margin - [get_property $end slack]}]
    set hold_room [expr {[worst_hold $endpoint] - $top_eco_hold_margin}]
    set late [path_cell_delays $end]
    set early [path_cell_delays [lindex [find_timing_paths -to $endpoint -path_delay min -corner FF] 0]]
    dict for {cell delay} $late {
      if {$setup_short <= 0} break
      if {![string match hold* $cell] || $cell in $removed || ![dict exists $early $cell]} continue
      set early_delay [dict get $early $cell]
      if {$early_delay > $hold_room} continue
      lappend removed $cell
      set hold_room [expr {$hold_room - $early_delay}]
      set setup_short [expr {$setup_short - $delay}]
    }
  }
  return $removed
}

file mkdir $build/eco
if {![info exists ::env(TOP_ECO_OUTPUT)]} {
  eco_misses final
  exit
}
set before [eco_misses before]

# the repair runs only where something misses, so that a clean database passes through unchanged
if {[tcl::mathop::+ {*}[dict values $before]] == 0} {
  puts "eco $mode: nothing to repair, the database passes through unchanged"
} else {
  set recovered [recover_hold_buffers]
  puts "eco $mode: [llength $recovered] hold buffers on missing setup paths come out"
  if {[llength $recovered]} {
    global_route -start_incremental
    remove_buffers {*}$recovered
    global_route -end_incremental
    detailed_route -bottom_routing_layer $top_min_layer -top_routing_layer $top_max_layer
    eco_misses "hold buffers out"
  }
  set limits [expr {[dict get $before limits] > 0}]
  set hold [expr {[dict get $before "hold SS"] + [dict get $before "hold FF"] > 0}]
  routed_timing_repair $kit_rc_rules $top_min_layer-$top_max_layer $top_eco_hold_margin $top_eco_setup_margin \
    $limits $hold
  check_placement
  detailed_route -check_only -output_drc $reports/5_eco.$mode.drc.rpt -bottom_routing_layer $top_min_layer \
    -top_routing_layer $top_max_layer
  eco_misses after
}

stage_report 5_eco.$mode
write_db $::env(TOP_ECO_OUTPUT)
