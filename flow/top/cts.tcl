source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/clock_report.tcl
source $flow_dir/stage_report.tcl

read_db $build/3_place.odb
read_sdc $::env(TOP_SDC)
source $kit_rc_tcl
source $::env(PNR_HOOKS)
estimate_from_extraction_rules $kit_rc_rules
set_dont_use $kit_dont_use
set_routing_layers -signal $top_min_layer-$top_max_layer -clock $top_clock_min_layer-$top_max_layer

set block [ord::get_db_block]
set db [ord::get_db]
set tiles [top_tiles]
set spine_low [[[lindex $tiles end] getBBox] yMax]
set spine_high [[[lindex $tiles 0] getBBox] yMin]
set spine_middle [expr {($spine_low + $spine_high) / 2}]
set segment [$block micronsToDbu $top_clock_segment]
set trunk_master [$db findMaster $top_clock_trunk_buffer]
set hand_built {}

proc centre_x {object} {
  set box [$object getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

# one buffer of the hand-built tree at x in the spine's middle row
proc tree_buffer {name x input} {
  global block trunk_master spine_middle hand_built
  set buffer [odb::dbInst_create $block $trunk_master $name]
  $buffer setLocation [expr {$x - [$trunk_master getWidth] / 2}] [expr {$spine_middle - [$trunk_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  lappend hand_built $buffer
  return $net
}

# buffers every segment or less from one x to another; returns the last buffer's net
proc run_wire {name from to input} {
  global segment
  set steps [expr {max(1, int(ceil(abs($to - $from) / double($segment))))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set net [tree_buffer ${name}_$step [expr {$from + ($to - $from) * $step / $steps}] $net]
  }
  return $net
}

# Balanced branches from x to the column centres: each split runs to the middle of its half,
# and the branch that reaches a single column is its tap. Returns the tap nets, west to east.
proc branch {name x input centres} {
  if {[llength $centres] == 1} {
    return [list $input]
  }
  set half [expr {[llength $centres] / 2}]
  set taps {}
  foreach part [list [lrange $centres 0 [expr {$half - 1}]] [lrange $centres $half end]] side {west east} {
    set middle [expr {round([mean $part])}]
    lappend taps {*}[branch ${name}_$side $middle [run_wire ${name}_$side $x $middle $input] $part]
  }
  return $taps
}

proc is_gate {iterm} {
  string match ICG* [[[$iterm getInst] getMaster] getName]
}

# a clock's loads leave the port's net
proc take_loads {clock} {
  set loads {}
  foreach iterm [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms] {
    lappend loads $iterm
    $iterm disconnect
  }
  return $loads
}

# Trunk from the west pin along the spine's middle to its centre, then a balanced tree of two
# levels to one tap for each column of two tiles.
set upper_row {}
foreach tile $tiles {
  if {[$tile getOrient] eq "R0"} {
    lappend upper_row $tile
  }
}
set column_centres [lsort -integer [lmap tile $upper_row { centre_x $tile }]]
set die_centre [expr {([lindex $column_centres 0] + [lindex $column_centres end]) / 2}]
set pin_box [[lindex [[$block findBTerm sample_clk] getBPins] 0] getBBox]
set root_x [expr {[$pin_box xMax] + [$trunk_master getWidth]}]
set root [[$block findBTerm sample_clk] getNet]
set loads [take_loads sample_clk]
set centre_net [run_wire sample_clk_trunk $root_x $die_centre [tree_buffer sample_clk_root $root_x $root]]
set taps [branch sample_clk_branch $die_centre $centre_net $column_centres]

# At each tap one buffer drives the column's two tile clock pins, one the root of the tree of its
# plain registers and one its clock gates, so that each can be delayed against the others.
set register_nets {}
foreach tap $taps centre $column_centres {
  set index [llength $register_nets]
  set nets($index,tiles) [tree_buffer sample_clk_tiles_$index $centre $tap]
  set nets($index,registers) [tree_buffer sample_clk_registers_$index $centre $tap]
  set nets($index,gates) [tree_buffer sample_clk_gates_$index $centre $tap]
  lappend register_nets $nets($index,registers)
}
foreach iterm $loads {
  set x [centre_x $iterm]
  set best 0
  for {set index 1} {$index < [llength $column_centres]} {incr index} {
    if {abs($x - [lindex $column_centres $index]) < abs($x - [lindex $column_centres $best])} {
      set best $index
    }
  }
  if {[[[$iterm getInst] getMaster] isBlock]} {
    $iterm connect $nets($best,tiles)
  } elseif {[is_gate $iterm]} {
    $iterm connect $nets($best,gates)
  } else {
    $iterm connect $nets($best,registers)
  }
}
# A column with no clock gate nearest to it leaves its gates buffer without a load: it goes,
# since a driver of nothing only adds load and a net without parasitics.
set kept {}
foreach buffer $hand_built {
  set net [[$buffer findITerm Y] getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    puts "clock buffer without loads taken out: [$buffer getName]"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  } else {
    lappend kept $buffer
  }
}
set hand_built $kept

# fabric_clk has its own root at the west end, with one buffer for the tiles' tree, one for the
# plain registers' and one for the clock gates
set pin_box [[lindex [[$block findBTerm fabric_clk] getBPins] 0] getBBox]
set root_x [expr {[$pin_box xMax] + [$trunk_master getWidth]}]
set root [[$block findBTerm fabric_clk] getNet]
set loads [take_loads fabric_clk]
set fabric_root [tree_buffer fabric_clk_root $root_x $root]
set fabric_tiles [tree_buffer fabric_clk_tiles $root_x $fabric_root]
set fabric_registers [tree_buffer fabric_clk_registers $root_x $fabric_root]
set fabric_gates [tree_buffer fabric_clk_gates $root_x $fabric_root]
foreach iterm $loads {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    $iterm connect $fabric_tiles
  } elseif {[is_gate $iterm]} {
    $iterm connect $fabric_gates
  } else {
    $iterm connect $fabric_registers
  }
}
puts "hand-built clock buffers: [llength $hand_built], [llength $taps] sample_clk taps"

# the trunk and branches run on the two upper signal layers, the least resistive
set trunk_nets {}
foreach buffer $hand_built {
  if {[regexp {^(sample_clk_(root|trunk|branch)|fabric_clk_root)} [$buffer getName]]} {
    lappend trunk_nets [[[$buffer findITerm Y] getNet] getName]
  }
}
set_net_routing -layers $top_clock_trunk_layers $trunk_nets
detailed_placement

# The tree builder builds the trees below the register buffers and below each clock gate.
set gated {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated [[$inst findITerm GCLK] getNet]
  }
}
set tree_nets [concat $register_nets [list $fabric_tiles $fabric_registers] $gated]
clock_tree_synthesis -clk_nets [lmap net $tree_nets { $net getName }] \
  -root_buf $top_clock_root_buffer -buf_list $top_clock_buffers -max_skew $top_clock_max_skew
estimate_parasitics -placement

# The branches to balance: each column's tiles (their registers lie the view's insertion delay
# behind the pin), its plain registers and each of its clock gates' registers, and for
# fabric_clk the tiles, the plain registers and each gate. A branch is delayed at its head.
proc branch_entry {name clock head pins {tiles 0}} {
  dict create name $name clock $clock head $head pins $pins tiles $tiles
}
set branches {}
foreach column [sample_clock_columns] {
  lassign $column index tile_pins register_pins
  lappend branches [branch_entry "tiles $index" sample_clk sample_clk_tiles_$index/A $tile_pins 1]
}
lappend branches [branch_entry "fabric tiles" fabric_clk fabric_clk_tiles/A \
  [lmap tile $tiles { string cat [$tile getName] /fabric_clk }] 1]
foreach clock {sample_clk fabric_clk} {
  set groups [dict create]
  foreach pin [lindex [clock_sinks $clock] 0] {
    set iterm [sta::sta_to_db_pin $pin]
    set gate [gate_of $iterm]
    if {$gate ne ""} {
      dict lappend groups "$gate/CLK" [get_full_name $pin]
    } elseif {$clock eq "sample_clk"} {
      dict lappend groups "sample_clk_registers_[column_of $iterm]/A" [get_full_name $pin]
    } else {
      dict lappend groups "fabric_clk_registers/A" [get_full_name $pin]
    }
  }
  dict for {head pins} $groups {
    lappend branches [branch_entry [string map {/A "" /CLK ""} $head] $clock $head $pins]
  }
}

proc branch_arrival {branch} {
  set clock [dict get $branch clock]
  mean [lmap pin [dict get $branch pins] {
    if {[dict get $branch tiles]} {
      expr {[pin_arrival $pin $clock SS] + [view_insertion SS $clock [pin_slew $pin SS]]}
    } else {
      pin_arrival $pin $clock SS
    }
  }]
}

# Each clock's target is its latest branch in the first round, so that each tile's clock pin
# leads the registers beside it by the tile's insertion delay and the columns agree. Delay
# buffers go in front of the heads until every branch is within half a buffer of it.
set target [dict create]
foreach branch $branches {
  set clock [dict get $branch clock]
  set time [branch_arrival $branch]
  dict set target $clock [expr {[dict exists $target $clock] ? max([dict get $target $clock], $time) : $time}]
}
# each branch's own step, from what its last buffers gave
set delay_buffers 0
set steps [dict create]
for {set round 0} {$round < $top_clock_balance_rounds} {incr round} {
  set inserted 0
  foreach branch $branches {
    set name [dict get $branch name]
    set time [branch_arrival $branch]
    set deficit [expr {[dict get $target [dict get $branch clock]] - $time}]
    puts [format "clock balance round %d: %-40s %7.1f ps, %+6.1f ps to go" $round $name $time $deficit]
    set step $top_clock_delay_step
    set count [expr {int($deficit / $step)}]
    if {[dict exists $steps $name]} {
      lassign [dict get $steps $name] before added
      set step [expr {max(5.0, ($time - $before) / $added)}]
      set count [expr {round($deficit / $step)}]
    }
    if {$deficit <= $step / 2.0} continue
    set head [get_pins [dict get $branch head]]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $head]]
    set location [lmap value [$inst getLocation] { ord::dbu_to_microns $value }]
    set base [regsub -all {[^A-Za-z0-9_]} $name _]
    set count [expr {max(1, $count)}]
    dict set steps $name [list $time $count]
    for {set added 0} {$added < $count} {incr added} {
      set buffer [insert_buffer -buffer_cell $top_clock_delay_buffer -load_pins $head -location $location \
        -buffer_name clock_delay_$base -net_name clock_delay_${base}_out]
      lappend hand_built [sta::sta_to_db_inst $buffer]
      incr inserted
    }
  }
  if {!$inserted} break
  incr delay_buffers $inserted
  detailed_placement
  estimate_parasitics -placement
}
puts "clock balance: $delay_buffers delay buffers in $round rounds"

# the hand-built tree stays as it is through repair
foreach buffer $hand_built {
  set_dont_touch [get_cells [$buffer getName]]
}
estimate_parasitics -placement
clock_tree_report $reports/4_cts.clock_tree.txt

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
repair_timing -setup -setup_margin $top_setup_margin
repair_timing -hold -hold_margin $top_hold_margin

# The shift paths get their hold repair under the shift mode's own constraints, since the
# functional case analysis leaves every path through a scan input untimed.
read_sdc $::env(TOP_SHIFT_SDC)
repair_timing -hold -hold_margin $top_hold_margin
read_sdc $::env(TOP_SDC)
mend_port_buffers $top_port_buffer
detailed_placement
check_placement
estimate_parasitics -placement

stage_report 4_cts
write_db $build/4_cts.odb
write_def $build/4_cts.def
