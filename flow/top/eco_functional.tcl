source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/stage_report.tcl

read_db $::env(ECO_BASE_DB)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $kit_rc_tcl
source $::env(PNR_HOOKS)
estimate_from_extraction_rules $kit_rc_rules
set_dont_use $kit_dont_use
set_routing_layers -signal $top_min_layer-$top_max_layer -clock $top_clock_min_layer-$top_max_layer
set_global_routing_layer_adjustment $top_min_layer-$top_max_layer $top_routing_adjustment

set block [ord::get_db_block]
set db [ord::get_db]
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
global_route -start_incremental

# the patch: new cone cells, reconnected register pins, and the old cells that drive nothing
set touched [dict create]
set added {}
set removed {}
set ties 0

proc patch_net {name} {
  global block touched ties added db eco_prefix
  if {[string match const:* $name]} {
    set master [expr {$name eq "const:1" ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
    set pin [expr {$name eq "const:1" ? "H" : "L"}]
    set tie [odb::dbInst_create $block [$db findMaster $master] ${eco_prefix}tie_$ties]
    set net [odb::dbNet_create $block ${eco_prefix}tie_net_$ties]
    incr ties
    [$tie findITerm $pin] connect $net
    lappend added $tie
    dict set touched [$net getName] 1
    return $net
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  dict set touched $name 1
  return $net
}

set eco_prefix $::env(ECO_PREFIX)
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
  set words [split [string trim $line]]
  switch -- [lindex $words 0] {
    add {
      lassign $words - name master
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      if {$inst eq "NULL"} {
        error "eco: cannot create $name ($master)"
      }
      lappend added $inst
      foreach connection [lrange $words 3 end] {
        lassign [split $connection =] pin net
        [$inst findITerm $pin] connect [patch_net $net]
      }
    }
    connect {
      lassign $words - name pin net
      set iterm [[$block findInst $name] findITerm $pin]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        dict set touched [$old getName] 1
      }
      $iterm disconnect
      $iterm connect [patch_net $net]
    }
    remove {
      set inst [$block findInst [lindex $words 1]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] 1
        }
      }
      lappend removed [lindex $words 1]
      odb::dbInst_destroy $inst
    }
    default {
      error "eco: unread patch line: $line"
    }
  }
}
close $patch

# nets left without a pin go, the rest lose their wires and are routed again
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}

# New cells start at the mean of the cells they connect to, nearest first, and are then
# legalised with every start cell locked, so that no start cell moves.
set pending $added
for {set round 0} {$round < 20 && [llength $pending]} {incr round} {
  set next {}
  foreach inst $pending {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || ![$peer isPlaced]} continue
        set box [$peer getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs] == 0} {
      lappend next $inst
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set pending $next
}
if {[llength $pending]} {
  error "eco: [llength $pending] new cells have no placed neighbour"
}

foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement

# The new cones come from synthesis unbuffered, and some of their nets fan out across the spine.
# Slew and load are repaired before routing, with the start cells still locked.
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 20
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"
      && [dict get $start_insts [$inst getName]] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

global_route -end_incremental
repair_antennas
filler_placement $top_fill_cells
global_connect
check_placement

set route_args [list -bottom_routing_layer $top_min_layer -top_routing_layer $top_max_layer]
detailed_route -output_drc $reports/5_patch.drc.rpt {*}$route_args -verbose 1
check_antennas -report_file $reports/5_patch.antenna.txt

puts [format "eco patch: %d cells added, %d removed, %d nets rerouted" [llength $added] [llength $removed] $rerouted]
set summary [open $reports/5_patch.counts.txt w]
puts $summary "cells added [llength $added]"
puts $summary "cells removed [llength $removed]"
puts $summary "nets rerouted $rerouted"
close $summary

stage_report 5_patch
write_db $build/5_patch.odb

# A full global route of the patched placement, for its overflow against the released top's.
# It runs on the session's copy once the database is written, with the detailed wires taken
# out, since the global router passes over routed nets.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::teeStringBegin
global_route -congestion_report_file $reports/5_patch_global_route.congestion.rpt -verbose
set routing [utl::teeStringEnd]
set output [open $reports/5_patch_global_route.overflow.txt w]
puts $output $routing
close $output
