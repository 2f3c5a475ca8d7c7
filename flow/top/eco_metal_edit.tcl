# Metal-only ECO, first step: the spares' new connections in the routed top, and a scratch
# layout in which only the changed nets can be routed. New nets are routed whole, and so are
# nets that change pins and lie on the ECO's top layer and below. A changed net with wires above
# that layer keeps them: a pin that it loses takes its pieces on M1 and M2 with it, and its new
# loads are routed as a branch to one of its old pins. In the scratch layout every other net is
# special, so the router keeps its wires and routes round them.
source [file join [file dirname [file normalize [info script]]] ../common/kit.tcl]
source [file join [file dirname [file normalize [info script]]] ../common/load.tcl]
source [file join [file dirname [file normalize [info script]]] settings.tcl]

read_kit_lefs $top_vts
read_lef $::env(TILE_LEF)
read_def $::env(ECO_BASE_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $::env(ECO_TOP_LAYER)] getRoutingLevel]

source [file join [file dirname [file normalize [info script]]] eco_metal_connect.tcl]
lassign [apply_edits $::env(ECO_EDITS)] lost gained created

proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set center [$shape getViaXY]
        lappend shapes [list via $via {*}$center]
      } else {
        lappend shapes [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

proc top_wire_level {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set level 0
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      set layers [list [[lindex $shape 1] getBottomLayer] [[lindex $shape 1] getTopLayer]]
    } else {
      set layers [list [lindex $shape 1]]
    }
    foreach layer $layers {
      set level [expr {max($level, [$layer getRoutingLevel])}]
    }
  }
  return $level
}

# nets routed whole, nets trimmed at the pins that they lost, and nets that take a branch
set whole $created
set trims [dict create]
set upper [dict create]
foreach name [concat [dict keys $lost] [dict keys $gained]] {
  set net [find_named Net $name]
  if {$net ne "NULL" && ![dict exists $created $name]} {
    dict set upper $name [expr {[top_wire_level $net] > $top_level}]
  }
}
dict for {name iterms} $lost {
  if {[dict exists $created $name] || [find_named Net $name] eq "NULL"} continue
  if {[dict get $upper $name]} {
    set boxes {}
    foreach iterm $iterms {
      set box [$iterm getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set trims $name $boxes
  } else {
    dict set whole $name 1
  }
}
set statements [def_net_statements $::env(ECO_BASE_DEF) [dict keys $trims]]
dict for {name boxes} $trims {
  encode_wires [find_named Net $name] [list [trim_wires [dict get $statements [string map {\\ ""} $name]] $boxes]]
}
set branches [dict create]
dict for {name iterms} $gained {
  if {[dict exists $whole $name]} continue
  if {[dict get $upper $name]} {
    dict set branches $name $iterms
  } else {
    dict set whole $name 1
  }
}
foreach name [dict keys $whole] {
  set net [find_named Net $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_def $::env(ECO_PATCHED_DEF)

# Patches (RECT) of the routed DEF are not among a wire's path shapes, so they are read from the
# DEF's text. A held net with a non-default rule keeps its wider spacing in the scratch layout,
# as shapes grown by the difference.
set patches [dict create]
set def [open $::env(ECO_BASE_DEF)]
set current ""
while {[gets $def line] >= 0} {
  if {[regexp {^END NETS} $line]} break
  regexp {^\s*-\s+(\S+)} $line -> current
  foreach {- layer x y x1 y1 x2 y2} [regexp -all -inline \
      {(?:ROUTED|NEW)\s+(\w+)\s+(?:TAPER\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)} \
      $line] {
    dict lappend patches [string map {\\ ""} $current] \
      [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
}
close $def

proc growth {net layer} {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    return 0
  }
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    return 0
  }
  return [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
}

proc add_box {swire net layer x1 y1 x2 y2} {
  set grow [growth $net $layer]
  odb::dbSBox_create $swire $layer [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] \
    [expr {$y2 + $grow}] NONE
}

# the scratch layout: held wires become special shapes
set held 0
foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  if {[$net isSpecial] || [dict exists $whole $name] || $wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - via x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      add_box $swire $net {*}[lrange $shape 1 end]
    }
  }
  set key [string map {\\ ""} $name]
  if {[dict exists $patches $key]} {
    foreach patch [dict get $patches $key] {
      lassign $patch layer_name x1 y1 x2 y2
      add_box $swire $net [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Every old pin carries a via of the held wires, so a branch needs a pin long enough to have
# another access point: the tallest of the pins within 5 um of the nearest one.
set lines {}
foreach name [lsort [dict keys $whole]] {
  lappend lines "whole $name"
}
dict for {name boxes} $trims {
  lappend lines "trim $name [join [concat {*}$boxes] { }]"
}
foreach name [lsort [dict keys $branches]] {
  set net [find_named Net $name]
  set iterms [dict get $branches $name]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [pin_center $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set middle_x [expr {$sum_x / [llength $iterms]}]
  set middle_y [expr {$sum_y / [llength $iterms]}]
  set old {}
  foreach input {1 0} {
    foreach iterm [$net getITerms] {
      if {[lsearch -exact $iterms $iterm] < 0 && (!$input || [$iterm isInputSignal])} {
        lassign [pin_center $iterm] x y
        lappend old [list $iterm [expr {abs($x - $middle_x) + abs($y - $middle_y)}] [[$iterm getBBox] dy]]
      }
    }
    if {[llength $old]} break
  }
  set nearest [lindex [lsort -integer -index 1 $old] 0 1]
  set limit [expr {$nearest + 5 * [$block getDbUnitsPerMicron]}]
  set near {}
  foreach candidate $old {
    if {[lindex $candidate 1] <= $limit} {
      lappend near $candidate
    }
  }
  set anchor [lindex [lsort -integer -decreasing -index 2 [lsort -integer -index 1 $near]] 0 0]
  set branch [odb::dbNet_create $block ${name}__branch]
  foreach iterm [concat $iterms [list $anchor]] {
    $iterm disconnect
    $iterm connect $branch
  }
  lappend lines "branch $name [$branch getName] [[$anchor getInst] getName]/[[$anchor getMTerm] getName]"
}
write_def $::env(ECO_SCRATCH_DEF)
set output [open $::env(ECO_NETS) w]
puts $output [join $lines \n]
close $output
puts "eco metal edit: [dict size $whole] nets routed whole, [dict size $trims] trimmed, [dict size $branches]\
  branches, $held nets held"
