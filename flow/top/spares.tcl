# Spare cells for metal-only changes: one cluster beside each group of the spine's logic, placed
# after global placement at the mean location of the group's registers. Every input is tied, every
# output is left open, and the names follow spare_<cluster>_<cell>_<index>.
set block [ord::get_db_block]
set db [ord::get_db]

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spare cells: no master $name"
  }
  return $master
}

proc group_centre {patterns} {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        break
      }
    }
  }
  if {![llength $xs]} {
    error "spare cells: $patterns match no instance"
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# each spare cell gets its own tie cells, so that an ECO frees an input by one cut beside the cell
proc tie_net {inst level} {
  set block [ord::get_db_block]
  set name tie_[$inst getName]_[expr {$level ? "high" : "low"}]
  set net [$block findNet ${name}_out]
  if {$net ne "NULL"} {
    return $net
  }
  set tie [odb::dbInst_create $block [spare_master [expr {$level ? $::top_spare_tie_high : $::top_spare_tie_low}]] $name]
  $tie setLocation {*}[$inst getLocation]
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  [$tie findITerm [expr {$level ? "H" : "L"}]] connect $net
  incr ::spare_tie_count
  return $net
}

# flops: data and clock low, set and reset high
set spare_tie_count 0
set spare_count 0
set spare_area 0
foreach {cluster patterns} $top_spare_clusters {
  lassign [group_centre $patterns] x y
  foreach {cell count} $top_spare_cells {
    set master [spare_master $cell]
    set short [string tolower [lindex [split $cell _] 0]]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${cluster}_${short}_$index]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set level [expr {$pin in {RESETN SETN}}]
        $iterm connect [tie_net $inst $level]
      }
      incr spare_count
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
    }
  }
  puts [format "spare cluster %s: at (%.1f %.1f)" $cluster [$block dbuToMicrons $x] [$block dbuToMicrons $y]]
}
global_connect

# Repair must leave the gates, the ties and the tie nets alone. The flops stay free, since the
# tree builder stops on a register that it may not touch.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match tie_spare_* $name] || ([string match spare_* $name] && [[$inst getMaster] findMTerm CLK] eq "NULL")} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match tie_spare_*_out [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts [format "spare cells: %d in %d clusters, %.2f um2, with %d tie cells" $spare_count \
  [expr {[llength $top_spare_clusters] / 2}] [expr {$spare_area / double([$block getDbUnitsPerMicron]) ** 2}] $spare_tie_count]
