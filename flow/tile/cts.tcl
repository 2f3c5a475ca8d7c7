set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/kit.tcl
source $flow_dir/../common/load.tcl
source $flow_dir/settings.tcl
source $flow_dir/report.tcl
set build $::env(TILE_BUILD)
set reports $build/reports

read_kit_libs {SS FF} $tile_vts
read_db $build/3_place.odb
read_sdc $::env(TILE_SDC)
source $kit_rc_tcl
set_dont_use $kit_dont_use
set_routing_layers -signal $tile_min_layer-$tile_max_layer -clock $tile_clock_min_layer-$tile_max_layer

# The tree's wires go on the upper layers, so the estimate takes them as such. The platform's
# clock value is over twice the resistance of M5.
set_wire_rc -clock -layer $tile_clock_wire_layer

# The SRAM clock pins leave their nets while the tree is built and hang on the register tree
# afterwards. Left on, they get a macro tree of their own, balanced on their insertion delay and
# far from the flops that they exchange data with.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $tile_clocks} {
        lappend macro_clocks [list $iterm $net]
        $iterm disconnect
      }
    }
  }
}

clock_tree_synthesis -root_buf $tile_clock_root_buffer -buf_list $tile_clock_buffers

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# leaf nets of a tree: those that reach registers below its buffers, clock gates left aside
proc leaf_nets {net} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master findMTerm A] ne "NULL" && [$master findMTerm Y] ne "NULL" && [string match BUF* [$master getName]]} {
      lappend leaves {*}[leaf_nets [[$inst findITerm Y] getNet]]
    } elseif {[$master findMTerm SI] ne "NULL"} {
      incr sinks
    }
  }
  if {$sinks} {
    lappend leaves $net
  }
  return $leaves
}

# Each SRAM clock pin gets a buffer of its own, beside the nearest leaf buffer and fed from the
# same net, so that it sees about the leaf's arrival. On the leaf itself its 25 fF would slow
# that leaf's flops too. Beside the pin, at the end of a rail cut short by the macro's halo,
# two such buffers dropped the supply by 0.7%.
set sram_buffer [[ord::get_db] findMaster $tile_sram_clock_buffer]
foreach entry $macro_clocks {
  lassign $entry iterm root
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [leaf_nets $root] {
    foreach other [$leaf getITerms] {
      lassign [[$other getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  set leaf_buffer [net_driver $best]
  set feed [[$leaf_buffer findITerm A] getNet]
  set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
  set buffer [odb::dbInst_create $block $sram_buffer clock_${name}_buffer]
  set net [odb::dbNet_create $block clock_$name]
  $net setSigType CLOCK
  $buffer setLocation {*}[$leaf_buffer getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "%s/%s from %s, beside leaf %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$feed getName] [$best getName]]
}
global_connect
detailed_placement
estimate_parasitics -placement

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)

# The shift paths get their hold repair here, with the functional clocks: scan_en is left free,
# since under the functional case analysis no path through a scan input would be timed.
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin $tile_setup_margin
repair_timing -hold -hold_margin $tile_hold_margin
detailed_placement
check_placement

set_case_analysis 0 [get_ports scan_en]
report_placed [file join $reports 4_cts]
clock_tree_report $reports/4_cts.clock_tree.txt

write_db $build/4_cts.odb
write_def $build/4_cts.def
