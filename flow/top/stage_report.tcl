# timing at SS (setup) and FF (hold) with the stage's parasitics, the paths through the tile
# ports, and the size figures
proc stage_report {stage} {
  global reports
  set prefix $reports/$stage
  set summary [open $prefix.summary.txt w]
  foreach {corner check} {SS max FF min SS min} {
    set worst [dict create]
    set total [dict create]
    set count [dict create]
    foreach end [find_timing_paths -path_delay $check -corner $corner -group_path_count 1000000 -endpoint_path_count 1] {
      set group [$end path_group_name]
      set slack [expr {[$end slack] * 1e12}]
      if {![dict exists $worst $group]} {
        dict set worst $group $slack
        dict set total $group 0.0
        dict set count $group 0
      }
      if {$slack < [dict get $worst $group]} {
        dict set worst $group $slack
      }
      if {$slack < 0} {
        dict set total $group [expr {[dict get $total $group] + $slack}]
        dict incr count $group
      }
    }
    set kind [expr {$check eq "max" ? "setup" : "hold"}]
    foreach group [lsort [dict keys $worst]] {
      puts $summary [format "%-5s %-2s %-12s WNS %8.1f ps  TNS %10.1f ps  failing %d" $kind $corner $group \
        [dict get $worst $group] [dict get $total $group] [dict get $count $group]]
    }
  }

  foreach {label patterns} {
    "ring into tiles" ring_in_*
    "ring out of tiles" ring_out_*
    "samples into tiles" {sample_data* sample_valid}
    "tick and apply into tiles" {sync_tick sync_apply}
    "resets into tiles" {sample_rst_n fabric_rst_n}
    "configuration into tiles" {cfg_sel cfg_write cfg_addr* cfg_wdata*}
    "configuration out of tiles" cfg_rdata*
  } {
    set pins [get_pins [lmap pattern $patterns { string cat u_tile_*/ $pattern }]]
    set slacks {}
    foreach {side corner} {max SS min FF} {
      set paths [find_timing_paths -path_delay $side -corner $corner -through $pins -group_path_count 1]
      lappend slacks [expr {[llength $paths] ? [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]] : "none"}]
    }
    puts $summary [format "%-27s setup %8s ps (SS), hold %8s ps (FF)" $label {*}$slacks]
  }

  set block [ord::get_db_block]
  set cells 0
  set physical 0
  set slvt 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      incr physical
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set rows_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows_area [expr {$rows_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  puts $summary [format "cells %d (and %d taps and fillers)" $cells $physical]
  puts $summary [format "cell area %.1f um2, spine rows %.1f um2, spine utilization %.1f %%" \
    $cell_area $rows_area [expr {100 * $cell_area / $rows_area}]]
  puts $summary [format "tiles %.1f um2, core %.1f um2, utilization with the tiles %.1f %%" \
    $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  puts $summary [format "SLVT %d of %d cells, %.1f %%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
  close $summary

  report_checks -path_delay max -corner SS -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 1 > $prefix.setup_paths.txt
  report_checks -path_delay min -corner FF -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 1 > $prefix.hold_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.limits.txt
}
