proc microns {value} {
  [ord::get_db_block] dbuToMicrons $value
}

# cells and threshold flavours of the top's own logic
set cells 0
set buffers 0
set registers 0
set taps 0
set area 0.0
array set flavour {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getName] eq $kit_tap_master} {
    incr taps
    continue
  }
  incr cells
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> tag]} {
    incr flavour($tag)
  }
  if {[$master isSequential]} {
    incr registers
  }
  if {[string match BUF* [$master getName]]} {
    incr buffers
  }
}
set rows_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows_area [expr {$rows_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set report [open $reports/3_place.summary.txt w]
puts $report [format "cells %d (registers and clock gates %d, buffers %d), taps %d" $cells $registers $buffers $taps]
puts $report [format "cell area %.1f um2, row area %.1f um2, utilization %.1f%%" \
  $area $rows_area [expr {100.0 * $area / $rows_area}]]
foreach tag {R L SL} {
  puts $report [format "flavour %-2s %6d cells %5.1f%%" $tag $flavour($tag) [expr {100.0 * $flavour($tag) / $cells}]]
}

# where the ring's registers stand: back from each tile's ring input through buffers
proc register_behind {iterm} {
  while {1} {
    set driver {}
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock] || [llength [$driver getITerms]] > 4} {
      return $driver
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        set iterm $input
      }
    }
  }
}
foreach tile [top_tiles] {
  set register [register_behind [$tile findITerm ring_in_valid]]
  set box [$register getBBox]
  puts $report [format "ring into %s from %s at (%.1f %.1f)" [$tile getName] [$register getName] \
    [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# timing at the slow corner, hold estimated at the fast one
foreach clock {sample_clk fabric_clk} {
  set path [find_timing_paths -path_delay max -group_path_count 1 -scenes SS -to [all_registers -clock $clock]]
  puts $report "$clock setup slack (ss, to registers): [expr {[llength $path] ? [format %.1f [get_property [lindex $path 0] slack]] : "none"}]"
}
proc worst_through {pins side scene} {
  set paths [find_timing_paths -path_delay $side -scenes $scene -through $pins -group_path_count 1]
  if {![llength $paths]} {
    return "none"
  }
  format %.1f [get_property [lindex $paths 0] slack]
}
foreach {label patterns} {"ring into tiles" ring_in_* "ring out of tiles" ring_out_* "samples into tiles" {sample_data* sample_valid}} {
  set pins [get_pins [lmap pattern $patterns { string cat u_tile_*/ $pattern }]]
  puts $report "$label: setup [worst_through $pins max SS] ps (SS), hold [worst_through $pins min FF] ps (FF)"
}
foreach {side name} {max setup min hold} {
  puts $report [format "worst %s slack %.1f ps, total %.1f ps" $name \
    [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}
close $report

report_checks -path_delay max -scenes SS -group_path_count 10 -fields {fanout capacitance} > $reports/3_place.setup_paths.txt
report_checks -path_delay min -scenes FF -group_path_count 10 > $reports/3_place.hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place.limits.txt
