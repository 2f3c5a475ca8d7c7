set block [ord::get_db_block]
set db [ord::get_db]

# the clock port behind a net, through clock gates and buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops by clock
set flops [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock ni $tile_clocks} {
    error "scan flop [$inst getName] is clocked from '$clock'"
  }
  dict lappend flops $clock [list [$inst getName] {*}[centre $inst]]
}

# chains 0 and 1 split the sample flops at their median x, chain 2 takes the fabric flops
set sample [lsort -integer -index 1 [dict get $flops sample_clk]]
set half [expr {[llength $sample] / 2}]
set members [list [lrange $sample 0 [expr {$half - 1}]] [lrange $sample $half end] [dict get $flops fabric_clk]]
set clocks {sample_clk sample_clk fabric_clk}

# order within a chain: columns about as wide as the flops' spacing along the chain, up one
# column and down the next
proc snake {flops} {
  set xs [lmap flop $flops { lindex $flop 1 }]
  set ys [lmap flop $flops { lindex $flop 2 }]
  set left [tcl::mathfunc::min {*}$xs]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $left + 1}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1}]
  set columns [expr {max(2, 2 * round(sqrt([llength $flops] * $width / (3.0 * $height)) / 2))}]
  set step [expr {double($width) / $columns}]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set here {}
    foreach flop $flops {
      if {min(int(([lindex $flop 1] - $left) / $step), $columns - 1) == $column} {
        lappend here $flop
      }
    }
    lappend order {*}[lsort -integer -index 2 {*}[expr {$column % 2 ? "-decreasing" : ""}] $here]
  }
  return $order
}

# a chain must not end on a synchronizer's first stage, whose output would then feed the port too
proc keep_off_the_end {order patterns} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index > 0} {incr index -1} {
    set name [lindex $order $index 0]
    set first_stage 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set first_stage 1
      }
    }
    if {!$first_stage} break
  }
  if {$index == $last} {
    return $order
  }
  set flop [lindex $order $index]
  return [linsert [lreplace $order $index $index] end $flop]
}

# the RTL ties scan_out low, through a tie cell or a buffer from one
proc constant_driver {inst} {
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    return 1
  }
  set input [$inst findITerm A]
  if {![string match BUF* $master] || [$input getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# stitch: SI from scan_in or the previous flop's QN, the last QN to scan_out; every flop inverts
set report [open $reports/3_place.scan_chains.txt w]
for {set chain 0} {$chain < $tile_scan_chains} {incr chain} {
  set order [keep_off_the_end [snake [lindex $members $chain]] $tile_sync_first_stages]
  set input [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set output [$block findBTerm "scan_out\[$chain\]"]
  set old [$output getNet]
  set drivers [lmap iterm [$old getITerms] { $iterm getInst }]
  if {[llength $drivers] != 1 || ![constant_driver [lindex $drivers 0]]} {
    error "scan_out\[$chain\] is not tied off: [lmap inst $drivers { $inst getName }]"
  }
  set previous $input
  foreach flop $order {
    set inst [$block findInst [lindex $flop 0]]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $output disconnect
  $output connect $previous
  odb::dbInst_destroy [lindex $drivers 0]
  odb::dbNet_destroy $old

  puts $report "chain $chain [lindex $clocks $chain] scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
  foreach flop $order {
    puts $report [lindex $flop 0]
  }
  puts "scan chain $chain: [llength $order] flops on [lindex $clocks $chain]"
}
close $report

# scan_en tree: clusters of nearby enable pins under one buffer each, level by level up to the port
proc cluster {points size} {
  set points [lsort -integer -index 1 $points]
  set count [llength $points]
  set columns [expr {max(1, round(sqrt(double($count) / $size)))}]
  set per_column [expr {int(ceil(double($count) / $columns))}]
  set groups {}
  for {set start 0} {$start < $count} {incr start $per_column} {
    set column [lsort -integer -index 2 [lrange $points $start [expr {$start + $per_column - 1}]]]
    for {set first 0} {$first < [llength $column]} {incr first $size} {
      lappend groups [lrange $column $first [expr {$first + $size - 1}]]
    }
  }
  return $groups
}

# the placer's own buffering of the enable is taken out first
proc enable_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      lappend pins {*}[enable_pins $output]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}

set enable [[$block findBTerm scan_en] getNet]
set buffer_master [$db findMaster $tile_scan_enable_buffer]
set loads {}
foreach iterm [enable_pins $enable] {
  $iterm disconnect
  $iterm connect $enable
  lassign [centre [$iterm getInst]] x y
  lappend loads [list $iterm $x $y]
}
set level 0
set total 0
while {[llength $loads] > $tile_scan_enable_fanout} {
  set next {}
  set index 0
  foreach group [cluster $loads $tile_scan_enable_fanout] {
    set x [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]] / [llength $group]}]
    set name scan_enable_${level}_$index
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $enable
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
  }
  puts "scan_en level $level: $index buffers"
  incr total $index
  set loads $next
  incr level
}
global_connect
puts "scan_en tree: $total buffers in $level levels"
