source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_db $build/2_floorplan.odb
read_sdc $::env(TOP_SDC)
source $kit_rc_tcl
source $::env(PNR_HOOKS)
estimate_from_extraction_rules $kit_rc_rules
set_dont_use $kit_dont_use

set block [ord::get_db_block]
set tiles [top_tiles]

# the spine lies between the rows of tiles
set spine_bottom 0
set spine_top [[$block getDieArea] yMax]
foreach tile $tiles {
  set box [$tile getBBox]
  if {[$tile getOrient] eq "MX"} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}

# guidance: registers of the named modules stay in the boxes, other cells may join them
proc guide {name boxes patterns} {
  set block [ord::get_db_block]
  set step [[[lindex [$block getRows] 0] getSite] getWidth]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [expr {$step * int(ceil(double($x1) / $step))}] $y1 \
      [expr {$step * int(floor(double($x2) / $step))}] $y2
    puts [format "guide %s: (%.1f %.1f) (%.1f %.1f)" $name {*}[lmap value $box { $block dbuToMicrons $value }]]
  }
  set matched [dict create]
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $region addInst $inst
        dict incr matched $pattern
        break
      }
    }
  }
  foreach pattern $patterns {
    if {![dict exists $matched $pattern]} {
      error "guide $name: $pattern matches no instance"
    }
  }
  puts "guide $name: [tcl::mathop::+ {*}[dict values $matched]] cells"
}

proc pin_centre {tile pattern} {
  set sum 0
  set count 0
  foreach iterm [$tile getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
      incr count
    }
  }
  expr {$sum / $count}
}

# Each station stands in the middle third between the pins it joins, in the
# third of the spine next to its row; the hop from tile 3 to tile 4 takes the
# whole height. The boxes must not overlap, or legalization fails.
set third [expr {($spine_top - $spine_bottom) / 3}]
set lower_third [expr {$spine_bottom + $third}]
set upper_third [expr {$spine_top - $third}]
set west_end_edge [[$block getDieArea] xMax]
for {set position 1} {$position < 8} {incr position} {
  set from [pin_centre [lindex $tiles [expr {$position - 1}]] ring_out_*]
  set to [pin_centre [lindex $tiles $position] ring_in_*]
  set middle [expr {($from + $to) / 2}]
  set half [expr {max(abs($to - $from) / 6, [$block micronsToDbu $top_station_half_width])}]
  if {$position < 4} {
    set rows [list $upper_third $spine_top]
  } elseif {$position > 4} {
    set rows [list $spine_bottom $lower_third]
  } else {
    set rows [list $spine_bottom $spine_top]
  }
  set left [expr {$middle - $half}]
  if {$position == 1 || $position == 7} {
    set west_end_edge [expr {min($west_end_edge, $left)}]
  }
  guide station_$position [list [list $left [lindex $rows 0] [expr {$middle + $half}] [lindex $rows 1]]] \
    [list "u_station_$position.*"]
}

# The FIFO, egress, AHB slave, counters and reset synchronizers fill the
# spine's west end up to the first column's stations, and the middle third
# between those stations up to the second column.
set second_column [[$block getDieArea] xMax]
foreach tile $tiles {
  set x [[$tile getBBox] xMin]
  if {$x > 0} {
    set second_column [expr {min($second_column, $x)}]
  }
}
guide west_end [list \
  [list 0 $spine_bottom $west_end_edge $spine_top] \
  [list $west_end_edge $lower_third $second_column $upper_third]] $top_west_end_modules

# global placement of the spine's cells
global_placement -timing_driven -density $top_place_density

# The boxes guide global placement only. The legalizer keeps every cell that is not in a box
# out of it, so port, repair, clock and hold buffers would pile up at the boxes' edges.
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Registers that their pins draw east pile up against the east edges of the west end's box and
# of stations 1 and 7, where the global route overflowed. A second, incremental placement
# without the boxes spreads those piles over their neighbourhood.
if {$top_place_spread} {
  global_placement -incremental -timing_driven -density $top_place_density
}

# the scan chains and the scan enable's tree by location, then the spare cells
source $flow_dir/scan_stitch.tcl
source $flow_dir/spares.tcl
estimate_parasitics -placement

# every switching port gets its own buffer, then slew, load and fanout repair
buffer_ports
repair_design
detailed_placement
repair_timing -setup
mend_port_buffers $top_port_buffer
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement

source $flow_dir/report.tcl
source $flow_dir/ir.tcl

write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v

# routability of the spine: a global route that is not kept
set_global_routing_layer_adjustment $top_min_layer-$top_max_layer 0.25
utl::teeStringBegin
file delete -force $reports/3_place.congestion.rpt
set failed [catch {global_route -congestion_report_file $reports/3_place.congestion.rpt} message]
set route_log [utl::teeStringEnd]
set summary [open $reports/3_place.summary.txt a]
foreach line [split $route_log \n] {
  if {[regexp {GRT-(9010|9012|9014|0116)} $line]} {
    puts $summary "global route: [string trim $line]"
  }
}
if {$failed} {
  puts $summary "global route failed: $message"
}
close $summary
