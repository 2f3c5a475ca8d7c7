# timing at SS (setup) and FF (hold), and the size figures; with placement parasitics unless
# told otherwise (-global_routing, or none when extracted ones are read)
proc report_placed {prefix {parasitics -placement}} {
  if {$parasitics ne ""} {
    estimate_parasitics $parasitics
  }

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

  set block [ord::get_db_block]
  set cells 0
  set physical 0
  set slvt 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      incr physical
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set utilization [expr {100 * ($cell_area + [macro_area]) / $core_area}]
  puts $summary [format "cells %d (and %d taps and end caps)" $cells $physical]
  puts $summary [format "cell area %.1f um2, macros %.1f um2, core %.1f um2" $cell_area [macro_area] $core_area]
  puts $summary [format "utilization %.1f %%" $utilization]
  puts $summary [format "SLVT %d of %d cells, %.1f %%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
  close $summary

  report_checks -path_delay max -corner SS -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 1 > $prefix.setup_paths.txt
  worst_path_table $prefix.setup_paths.txt $prefix.worst_paths.txt 10
  report_checks -path_delay min -corner FF -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 1 > $prefix.hold_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.limits.txt
  report_design_area
}

# slack, depth, start and end of the first paths of a full report; depth counts the cells
# after the launching register, or after the input port
proc worst_path_table {paths table count} {
  set input [open $paths]
  set text [read $input]
  close $input
  set output [open $table w]
  puts $output [format "%8s %5s  %-12s %s" slack depth group "start -> end"]
  set rows 0
  foreach block [lrange [split [string map [list "Startpoint: " \x01] $text] \x01] 1 end] {
    regexp {^(\S+)} $block -> start
    regexp {Endpoint: (\S+)} $block -> end
    regexp {Path Group: ([^\n]+)} $block -> group
    regexp {(-?[\d.]+)\s+slack} $block -> slack
    set arrival [string range $block 0 [string first "data arrival time" $block]]
    set outputs 0
    foreach line [split $arrival "\n"] {
      if {[regexp {^\s+\d+\s+[\d.]+\s+[\d.]+\s+-?[\d.]+\s+-?[\d.]+\s+[\^v]\s+\S+\s+\(} $line]} {
        incr outputs
      }
    }
    set depth [expr {[regexp {flip-flop|latch} [lindex [split $block "\n"] 1]] ? $outputs - 1 : $outputs}]
    puts $output [format "%8.1f %5d  %-12s %s -> %s" $slack $depth $group $start $end]
    if {[incr rows] == $count} break
  }
  close $output
}

# clock arrival at a pin at one corner, midway between early and late, for the rising edge
proc clock_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# insertion delay and skew of each clock at each corner over its flops, with the clock gates and
# the SRAM clock pins apart; returns {clock {corner mean}} of the flops
proc clock_tree_report {path} {
  set output [open $path w]
  puts $output [format "%-10s %-6s %-6s %6s %8s %8s %8s %8s" clock corner sinks count mean min max spread]
  set means {}
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set groups [dict create flops {} gates {} macros {}]
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] ref_name] ni $::kit_macro_masters} {
        dict lappend groups flops $pin
      }
    }
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} {
        set group macros
      } elseif {[string match ICG* [$master getName]]} {
        set group gates
      } else {
        continue
      }
      foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin is_clock] && [get_property $pin direction] eq "input"
            && $clock in [lmap found [get_property $pin clocks] { get_name $found }]} {
          dict lappend groups $group $pin
        }
      }
    }
    foreach corner {SS FF} {
      foreach group {flops gates macros} {
        set times {}
        foreach pin [dict get $groups $group] {
          set time [clock_arrival $pin $clock $corner]
          if {$time ne ""} {
            lappend times $time
          }
        }
        if {![llength $times]} continue
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts $output [format "%-10s %-6s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $clock $corner $group [llength $times] $mean $low $high [expr {$high - $low}]]
        if {$group eq "flops"} {
          dict set means $clock $corner $mean
        }
      }
    }
  }
  close $output
  return $means
}
