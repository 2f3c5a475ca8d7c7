set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/kit.tcl
source $flow_dir/../common/load.tcl
source $flow_dir/settings.tcl
source $flow_dir/../tile/settings.tcl
set mode $::env(FLAT_MODE)
set reports $::env(FLAT_REPORTS)
file mkdir $reports
set corners {SS FF}

# Both levels' final netlists without the physical cells (taps, fillers, decaps), which have
# no timing and would only multiply the instances by eight.
proc logic_netlist {source target} {
  set input [open $source]
  set output [open $target w]
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$} $line]} continue
    puts $output $line
  }
  close $input
  close $output
}
set work $reports/flat_$mode
file mkdir $work
logic_netlist $::env(FLAT_TILE_NETLIST) $work/tile.v
logic_netlist $::env(FLAT_TOP_NETLIST) $work/top.v

# one scene a corner, on the mode's constraints and one set of parasitics: the tile's read once
# per instance, then the top's
set vts [lsort -unique [concat $top_vts $tile_vts]]
foreach corner $corners {
  set libraries($corner) [concat [kit_cell_libs $corner $vts] [kit_macro_libs]]
}
foreach library [lsort -unique [concat {*}[lmap corner $corners { set libraries($corner) }]]] {
  read_liberty $library
}
read_verilog $work/tile.v
read_verilog $work/top.v
link_design $top_design
set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $top_tile_master"] { get_full_name $cell }]]
if {[llength $tiles] != 8} {
  error "expected eight instances of $top_tile_master, found [llength $tiles]"
}
foreach tile $tiles {
  read_spef -name flat -path $tile $::env(FLAT_TILE_SPEF)
}
read_spef -name flat $::env(FLAT_TOP_SPEF)
report_parasitic_annotation -name flat -report_unannotated > $reports/flat_$mode.annotation.txt

# An unannotated driver whose net has a load is a gap in the parasitics; one whose net has no
# load (an unused adder output, an unread memory bit) has no wire to extract.
proc unannotated_drivers {path} {
  set input [open $path]
  set section 0
  set drivers {}
  while {[gets $input line] >= 0} {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set section 1
    } elseif {[regexp {^Found} $line]} {
      set section 0
    } elseif {$section && [string trim $line] ne ""} {
      lappend drivers [string trim $line]
    }
  }
  close $input
  return $drivers
}
set loaded_gaps {}
set unloaded 0
foreach name [unannotated_drivers $reports/flat_$mode.annotation.txt] {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {[llength $pin] != 1} {
    # a driver that can't be found again is counted as a gap
    lappend loaded_gaps $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded_gaps $name
  } else {
    incr unloaded
  }
}

set_mode $mode
foreach corner $corners {
  define_scene $corner -mode $mode -liberty $libraries($corner) -spef flat
}
set ::clock_tree_built 1
read_sdc -mode $mode $::env(FLAT_TOP_SDC)

set_propagated_clock [all_clocks]

# The memories have a typical view only, so their own arcs carry twice the derate, as in the
# tile's constraints; the top's constraints alone would give them the 5% of every other cell.
set macro_cells {}
foreach master $kit_macro_masters {
  set cells [get_lib_cells -quiet */$master]
  if {![llength $cells]} {
    error "no timing view of $master"
  }
  lappend macro_cells {*}$cells
}
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells

# flat-only additions to the mode's constraints
if {[info exists ::env(FLAT_EXTRA_SDC)]} {
  foreach path $::env(FLAT_EXTRA_SDC) {
    read_sdc -mode $mode $path
  }
}

# The tile's budgets, read from its own constraint file: it is run in an interpreter of its own
# that records every input and output delay and takes the rest as given.
proc tile_budgets {path} {
  set reader [interp create]
  $reader eval {
    set delays {}
    proc get_ports {patterns} { return $patterns }
    proc get_clocks {names} { return $names }
    proc all_clocks {} { return {} }
    proc all_outputs {} { return {} }
    proc all_inputs {} { return {} }
    proc get_lib_cells {args} { return {} }
    proc unknown {args} { return {} }
    proc record {kind arguments} {
      global delays
      set side max
      set value ""
      set ports {}
      for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
          -clock - -reference_pin { incr index }
          -max { set side max }
          -min { set side min }
          -add_delay {}
          default {
            if {$value eq ""} {
              set value $word
            } else {
              lappend ports {*}$word
            }
          }
        }
      }
      foreach port $ports {
        lappend delays [list $kind $side $port $value]
      }
    }
    proc set_input_delay {args} { record input $args }
    proc set_output_delay {args} { record output $args }
  }
  $reader eval [list source $path]
  set delays [$reader eval {set delays}]
  interp delete $reader
  return $delays
}

# the last budget given for a port: a pattern matches the port's name, brackets taken literally
proc budget {delays kind side port} {
  set found ""
  foreach delay $delays {
    lassign $delay delay_kind delay_side pattern value
    if {$delay_kind eq $kind && $delay_side eq $side && [string match [string map {[ \\[ ] \\]} $pattern] $port]} {
      set found $value
    }
  }
  return $found
}

# mean clock arrival at each tile's registers, midway between early and late, from every
# tenth register; clock gates and the memories are left out, as in the budgets
proc arrival_at {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc tile_registers {tiles clock} {
  set sampled [dict create]
  set index 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    set tile [lindex [split $name /] 0]
    if {$tile ni $tiles} continue
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell] || [string match fake* $cell]} continue
    if {[incr index] % 10} continue
    dict lappend sampled $tile $pin
  }
  return $sampled
}

# port groups of the tile: name, direction, clock, ports
set groups {
  ring_in in sample_clk {ring_in_*}
  samples in sample_clk {sample_data* sample_valid}
  tick_apply in sample_clk {sync_tick sync_apply}
  sample_reset in sample_clk {sample_rst_n}
  sample_scan_in in sample_clk {scan_in[0] scan_in[1]}
  ring_out out sample_clk {ring_out_*}
  sample_scan_out out sample_clk {scan_out[0] scan_out[1]}
  configuration in fabric_clk {cfg_sel cfg_write cfg_addr* cfg_wdata*}
  fabric_reset in fabric_clk {fabric_rst_n}
  fabric_scan_in in fabric_clk {scan_in[2]}
  read_data out fabric_clk {cfg_rdata*}
  fabric_scan_out out fabric_clk {scan_out[2]}
}
set delays [tile_budgets $::env(FLAT_TILE_SDC)]

# The functional constraints take setup off every path through the tile scan pins, so those
# rows have no path. Any other row without one is a port left untimed, and fails.
set untimed_by_design {}
foreach group {sample_scan_in sample_scan_out fabric_scan_in fabric_scan_out} {
  lappend untimed_by_design "func setup $group"
}

# each tile's mean register arrival by clock and corner
set means [open $reports/flat_$mode.tile_arrival.txt w]
foreach clock {sample_clk fabric_clk} {
  set sampled [tile_registers $tiles $clock]
  foreach tile $tiles {
    foreach corner $corners {
      set times {}
      foreach pin [dict get $sampled $tile] {
        set time [arrival_at $pin $clock $corner]
        if {$time ne ""} {
          lappend times $time
        }
      }
      if {![llength $times]} {
        error "no arrival of $clock at the registers of $tile"
      }
      set mean($tile,$clock,$corner) [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
      puts $means [format "%-10s %-10s %-2s %4d registers, mean arrival %7.1f ps" $tile $clock $corner \
        [llength $times] $mean($tile,$clock,$corner)]
    }
  }
}
close $means

# The worst path of each group of each tile, setup and hold at both corners. One search covers
# a group in all eight tiles: a path into a tile ends inside it, and a path out of a tile starts
# inside it, which tells the tile. The measured delay is that of the outside on this path,
# against the tile's mean register arrival: for an input the arrival at the first cell inside
# the tile, for an output the time that the path still needs from the last cell inside it, as
# the tile's budgets count them.
proc tile_of {name tiles} {
  set tile [lindex [split $name /] 0]
  expr {$tile in $tiles ? $tile : ""}
}

set uncertainty [dict create max 30.0 min 10.0]
set paths_file $reports/flat_paths_$mode.txt
close [open $paths_file w]

# One table row from a path, taken at once: a later search frees the paths of the one before.
# Each path also goes to the report of paths.
proc describe {end tile} {
  global mode corner check group direction clock side budget period uncertainty mean paths_file
  set points [get_property $end points]
  set inside [lmap point $points { string match $tile/* [get_full_name [get_property $point pin]] }]
  if {$direction eq "in"} {
    set boundary [lsearch $inside 1]
  } else {
    set boundary [expr {[lsearch -start [lsearch $inside 1] $inside 0] - 1}]
    if {$boundary < 0} {
      set boundary [expr {[llength $inside] - 1}]
    }
  }
  set at [get_property [lindex $points $boundary] arrival]
  set last [get_property [lindex $points end] arrival]
  set slack [get_property $end slack]
  set required [expr {$last + ($side eq "max" ? $slack : -$slack)}]
  set point_required [expr {$required - ($last - $at)}]
  set tile_mean $mean($tile,$clock,$corner)
  set margin_unc [dict get $uncertainty $side]
  if {$direction eq "in"} {
    set measured [expr {$at - $tile_mean}]
  } elseif {$side eq "max"} {
    set measured [expr {$period + $tile_mean - $margin_unc - $point_required}]
  } else {
    set measured [expr {$tile_mean + $margin_unc - $point_required}]
  }
  # a budget holds when the outside takes no more than it (max) or gives at least it (min)
  if {$budget eq ""} {
    set margin ""
  } else {
    set margin [format %.1f [expr {$side eq "max" ? $budget - $measured : $measured - $budget}]]
  }
  set heading [open $paths_file a]
  puts $heading "\n$mode $corner $check $group $tile"
  close $heading
  sta::redirect_file_append_begin $paths_file
  sta::report_path_end $end
  sta::redirect_file_end
  list $mode $corner $check $group $direction $clock $tile $budget [format %.1f $measured] $margin \
    [format %.1f $slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

set table [open $reports/flat_ports_$mode.csv w]
puts $table "mode,corner,check,group,direction,clock,instance,budget_ps,measured_ps,margin_ps,slack_ps,startpoint,endpoint"
set worst [dict create]
set failing 0
set untimed {}
foreach {group direction clock patterns} $groups {
  set period [get_property [get_clocks $clock] period]
  set pins [get_pins [concat {*}[lmap tile $tiles { lmap pattern $patterns { string cat $tile/ $pattern } }]]]
  foreach {side corner} {max SS min SS max FF min FF} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set kind [expr {$direction eq "in" ? "input" : "output"}]
    set budget [budget $delays $kind $side [lindex $patterns 0]]
    set per_end [expr {$direction eq "in" ? 1 : [llength $tiles]}]
    set rows [dict create]
    foreach end [find_timing_paths -through $pins -path_delay $side -scenes $corner -sort_by_slack \
        -group_path_count 1000000 -endpoint_path_count $per_end] {
      set inside [expr {$direction eq "in" ? [get_property $end endpoint] : [get_property $end startpoint]}]
      set tile [tile_of [get_full_name $inside] $tiles]
      if {$tile eq "" || [dict exists $rows $tile]} continue
      dict set rows $tile [describe $end $tile]
      if {[dict size $rows] == [llength $tiles]} break
    }
    # a tile whose paths share their ends with other tiles' worse ones gets a search of its own
    foreach tile $tiles {
      if {[dict exists $rows $tile]} continue
      set tile_pins [get_pins [lmap pattern $patterns { string cat $tile/ $pattern }]]
      set ends [find_timing_paths -through $tile_pins -path_delay $side -scenes $corner -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack]
      if {[llength $ends]} {
        dict set rows $tile [describe [lindex $ends 0] $tile]
      }
    }
    foreach tile $tiles {
      if {![dict exists $rows $tile]} {
        puts $table [join [list $mode $corner $check $group $direction $clock $tile $budget "" "" "" "no path" ""] ,]
        if {"$mode $check $group" ni $untimed_by_design} {
          lappend untimed "$group $check $corner $tile"
        }
        continue
      }
      set row [dict get $rows $tile]
      puts $table [join $row ,]
      set slack [lindex $row 10]
      if {$slack < 0} {
        incr failing
      }
      set key "$check $corner"
      if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack $group $tile]
      }
    }
  }
}
close $table

set summary [open $reports/flat_$mode.summary.txt w]
foreach key [lsort [dict keys $worst]] {
  lassign [dict get $worst $key] slack group tile
  puts $summary [format "%-5s %-12s worst boundary slack %8.1f ps (%s, %s)" $mode $key $slack $group $tile]
}
# the worst path of the whole design, setup and hold at both corners, which must meet as well
set negative {}
foreach {side corner} {max SS min SS max FF min FF} {
  set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  if {![llength $ends]} {
    puts $summary [format "%-5s %-5s %-6s no path" $mode $check $corner]
    lappend negative "$check $corner no path"
    continue
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  puts $summary [format "%-5s %-5s %-6s worst slack %8.1f ps, %s to %s" $mode $check $corner $slack \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  if {$slack < 0} {
    lappend negative "$check $corner [format %.1f $slack] ps"
  }
  set heading [open $paths_file a]
  puts $heading "\n$mode $corner $check overall worst path"
  close $heading
  sta::redirect_file_append_begin $paths_file
  sta::report_path_end $end
  sta::redirect_file_end
}
puts $summary "$mode: unannotated drivers: $unloaded without a load, [llength $loaded_gaps] with loads\
[expr {[llength $loaded_gaps] ? " ([join [lrange $loaded_gaps 0 9] {, }])" : ""}]"
puts $summary "$mode: $failing of the worst boundary paths fail"
puts $summary "$mode: [llength $untimed] rows without a path that the constraints do not explain\
[expr {[llength $untimed] ? "([join [lrange $untimed 0 9] {, }])" : ""}]"
puts $summary "$mode: [llength $negative] overall worst paths fail\
[expr {[llength $negative] ? " ([join $negative {, }])" : ""}]"
close $summary
if {$failing || [llength $loaded_gaps] || [llength $untimed] || [llength $negative]} {
  puts "flat timing, $mode: $failing boundary paths fail, [llength $loaded_gaps] loaded drivers lack parasitics,\
    [llength $untimed] rows have no path, [llength $negative] overall worst paths fail"
  exit 1
}
