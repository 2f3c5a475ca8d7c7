set block [ord::get_db_block]
set db [ord::get_db]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the clock port behind a register's clock net, through clock gates and buffers
proc clock_source {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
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

# the top's own scan flops by clock, with the clock gate in front of each; the tiles stitch
# their own
set flops [dict create sample_clk {} fabric_clk {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] findMTerm SI] eq "NULL"} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set clock [clock_source $clock_net]
  if {![dict exists $flops $clock]} {
    error "scan flop [$inst getName] is clocked from '$clock'"
  }
  set gate ""
  set driver [net_driver $clock_net]
  if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set gate [[$driver getInst] getName]
  }
  dict lappend flops $clock [list [$inst getName] {*}[centre $inst] $gate]
}

# The flops behind each clock gate form one stretch of the chain, gates in order of their
# mean x, so that few links join registers on different branches of the tree, whose skew
# would ask for hold buffers. Returns the gated stretches and the flops on no gate.
proc gate_stretches {flops direction} {
  set groups [dict create]
  set plain {}
  foreach flop $flops {
    if {[lindex $flop 3] eq ""} {
      lappend plain $flop
    } else {
      dict lappend groups [lindex $flop 3] $flop
    }
  }
  set ordered {}
  dict for {gate members} $groups {
    lappend ordered [list [mean_x $members] $members]
  }
  set order {}
  foreach group [lsort -real -index 0 {*}[expr {$direction eq "west" ? "-decreasing" : ""}] $ordered] {
    lappend order {*}[snake [lindex $group 1] $direction]
  }
  list $order $plain
}

proc mean_x {flops} {
  expr {[tcl::mathop::+ {*}[lmap flop $flops { lindex $flop 1 }]] / double([llength $flops])}
}

# Columns about as wide as the flops' spacing, taken up one column and down the next, from
# west to east or from east to west.
proc snake {flops direction} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set xs [lmap flop $flops { lindex $flop 1 }]
  set ys [lmap flop $flops { lindex $flop 2 }]
  set left [tcl::mathfunc::min {*}$xs]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $left + 1}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1}]
  set columns [expr {max(1, round(sqrt([llength $flops] * $width / (3.0 * $height))))}]
  set step [expr {double($width) / $columns}]
  set order {}
  for {set index 0} {$index < $columns} {incr index} {
    set column [expr {$direction eq "east" ? $index : $columns - 1 - $index}]
    set here {}
    foreach flop $flops {
      if {min(int(([lindex $flop 1] - $left) / $step), $columns - 1) == $column} {
        lappend here $flop
      }
    }
    lappend order {*}[lsort -integer -index 2 {*}[expr {$index % 2 ? "-decreasing" : ""}] $here]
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

# SI from the head net or the previous flop's QN, the last QN to the port; every flop inverts
proc stitch {head order port} {
  set block [ord::get_db_block]
  set previous $head
  foreach flop $order {
    set inst [$block findInst [lindex $flop 0]]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set output [$block findBTerm $port]
  $output disconnect
  $output connect $previous
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SI from the head net or the previous flop's QN; gives the last QN's net
proc link_flops {head order} {
  set block [ord::get_db_block]
  set previous $head
  foreach flop $order {
    set inst [$block findInst [lindex $flop 0]]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  return $previous
}

# the net behind a net's buffers, which timing-driven placement may have added, and behind the
# inverter that turns a scan flop's QN into the register's true output
proc behind_buffers {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match {[BI][UN][FV]*} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Chain 16 enters through the top's pipeline register on the port, runs through the tiles'
# fabric chains in ring order, and then through the rest of the top's fabric flops, gated
# stretches first, from tile 7's pins back to the west edge.
set tiles [top_tiles]
set port_net [[$block findBTerm "scan_in\[16\]"] getNet]
set head_order {}
set rest {}
foreach flop [dict get $flops fabric_clk] {
  if {[string match $top_scan_head [lindex $flop 0]]} {
    lappend head_order $flop
  } else {
    lappend rest $flop
  }
}
if {[llength $head_order] != 1} {
  error "chain 16 needs one head register ($top_scan_head), found [llength $head_order]"
}
set head [$block findInst [lindex $head_order 0 0]]
if {[behind_buffers [[$head findITerm D] getNet]] ne $port_net} {
  error "[$head getName] does not take scan_in\[16\]"
}
set net [[$head findITerm QN] getNet]
foreach tile $tiles {
  set pin [$tile findITerm "scan_in\[2\]"]
  if {[behind_buffers [$pin getNet]] ne $net} {
    error "chain 16 reaches [$tile getName]/scan_in\[2\] from [[$pin getNet] getName], not from the chain before it"
  }
  set net [[$tile findITerm "scan_out\[2\]"] getNet]
}
set tail [[$block findBTerm "scan_out\[16\]"] getNet]
if {[behind_buffers $tail] ne $net || [llength [$tail getITerms]] != 1} {
  error "scan_out\[16\] is not driven by [[lindex $tiles end] getName]/scan_out\[2\] alone"
}
[$block findBTerm "scan_out\[16\]"] disconnect
if {[$tail getName] eq "scan_out\[16\]"} {
  $tail rename scan_chain_16_tiles
}
link_flops $port_net $head_order

lassign [gate_stretches $rest west] gated plain
set fabric_order [keep_off_the_end [concat $gated [snake $plain west]] $top_sync_first_stages]

# The link from tile 7's chain into the top's first flop gets delay buffers of its own: the
# tile's timing view reads hold on it about 20 ps better than flat timing does, so repair
# against the view leaves it short by that much.
set first [$block findInst [lindex $fabric_order 0 0]]
lassign [centre $first] x y
set delay_master [$db findMaster $top_scan_link_buffer]
for {set index 0} {$index < $top_scan_link_buffers} {incr index} {
  set buffer [odb::dbInst_create $block $delay_master scan_link_$index]
  set net [odb::dbNet_create $block scan_link_${index}_out]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $tail
  [$buffer findITerm Y] connect $net
  set tail $net
}
stitch $tail $fabric_order "scan_out\[16\]"

# Chain 17 holds the top's sample flops: the gated stretches at the west end, then east along
# the upper half of the spine and back west along the lower half, so that it starts and ends at
# the west edge.
set output [$block findBTerm "scan_out\[17\]"]
set tie_net [$output getNet]
set removed {}
foreach iterm [$tie_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    set input_net [[$inst findITerm A] getNet]
    set tie [[net_driver $input_net] getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "scan_out\[17\] is driven by [$inst getName] from [$input_net getName], not from a tie cell"
    }
    lappend removed $inst
    if {[llength [$input_net getITerms]] == 2} {
      lappend removed $tie $input_net
    }
  } elseif {[string match TIE* $master] && [llength [$tie_net getITerms]] == 1} {
    lappend removed $inst
  } else {
    error "scan_out\[17\] is driven by [$inst getName], not a tie cell"
  }
}
$output disconnect
foreach object $removed {
  if {[string match *dbNet* $object]} {
    odb::dbNet_destroy $object
  } else {
    odb::dbInst_destroy $object
  }
}
odb::dbNet_destroy $tie_net

set spine_low [[[lindex $tiles end] getBBox] yMax]
set spine_high [[[lindex $tiles 0] getBBox] yMin]
set spine_middle [expr {($spine_low + $spine_high) / 2}]
lassign [gate_stretches [dict get $flops sample_clk] east] gated plain
set upper {}
set lower {}
foreach flop $plain {
  if {[lindex $flop 2] >= $spine_middle} {
    lappend upper $flop
  } else {
    lappend lower $flop
  }
}
set sample_order [keep_off_the_end [concat $gated [snake $upper east] [snake $lower west]] $top_sync_first_stages]
set input_net [[$block findBTerm "scan_in\[17\]"] getNet]
stitch $input_net $sample_order "scan_out\[17\]"

set report [open $reports/3_place.scan_chains.txt w]
puts $report "chain 16 fabric_clk scan_in\[16\] scan_out\[16\] [expr {[llength $head_order] + [llength $fabric_order]}]"
foreach flop $head_order {
  puts $report [lindex $flop 0]
}
foreach tile $tiles {
  puts $report "[$tile getName] chain 2"
}
foreach flop $fabric_order {
  puts $report [lindex $flop 0]
}
puts $report "chain 17 sample_clk scan_in\[17\] scan_out\[17\] [llength $sample_order]"
foreach flop $sample_order {
  puts $report [lindex $flop 0]
}
close $report
puts "scan chain 16: [lindex $head_order 0 0], tiles 0 to 7, then [llength $fabric_order] flops on fabric_clk"
puts "scan chain 17: [llength $sample_order] flops on sample_clk"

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

# The tiles' enable pins are loads like the flops'. A buffer stays in the spine, so one that
# serves a tile stands just off its pin field.
set enable [[$block findBTerm scan_en] getNet]
set buffer_master [$db findMaster $top_scan_enable_buffer]
set trunk_master [$db findMaster $top_scan_enable_trunk_buffer]
set loads {}
foreach iterm [enable_pins $enable] {
  $iterm disconnect
  $iterm connect $enable
  lassign [pin_centre $iterm] x y
  set y [expr {min(max($y, $spine_low + [$buffer_master getHeight]), $spine_high - [$buffer_master getHeight])}]
  # A tile's enable pin gets a buffer of its own beside its pin field: in a cluster of flops its
  # pin and wire slowed the cluster's edge past the slew limit of the tile's view.
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set name scan_enable_[[$iterm getInst] getName]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block ${name}_out]
    $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm A] connect $enable
    set iterm [$buffer findITerm A]
  }
  lappend loads [list $iterm $x $y]
}
set level 0
set total 0
# The first level's buffers serve flops close by. Those above them drive buffers spread over
# the spine and are larger, with fewer loads.
while {[llength $loads] > $top_scan_enable_fanout} {
  set next {}
  set index 0
  set fanout [expr {$level ? $top_scan_enable_trunk_fanout : $top_scan_enable_fanout}]
  set master [expr {$level ? $trunk_master : $buffer_master}]
  foreach group [cluster $loads $fanout] {
    set x [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]] / [llength $group]}]
    set name scan_enable_${level}_$index
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_out]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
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
