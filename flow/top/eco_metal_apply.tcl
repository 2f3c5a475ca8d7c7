# Metal-only ECO, last step: the connections and the new wires in the routed base database
# itself, so that every held wire stays exactly as the base stored it. A branch is added to its
# net's old wires, which are written again from the base DEF.
source [file join [file dirname [file normalize [info script]]] ../common/kit.tcl]
source [file join [file dirname [file normalize [info script]]] ../common/load.tcl]
source [file join [file dirname [file normalize [info script]]] settings.tcl]

read_kit_lefs $top_vts
read_lef $::env(TILE_LEF)
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]

source [file join [file dirname [file normalize [info script]]] eco_metal_connect.tcl]
apply_edits $::env(ECO_EDITS)

set whole {}
set trims [dict create]
set branches [dict create]
set nets [open $::env(ECO_NETS)]
while {[gets $nets line] >= 0} {
  lassign $line kind name branch
  if {$kind eq "whole"} {
    lappend whole $name
  } elseif {$kind eq "trim"} {
    set boxes {}
    foreach {x1 y1 x2 y2} [lrange $line 2 end] {
      lappend boxes [list $x1 $y1 $x2 $y2]
    }
    dict set trims $name $boxes
  } elseif {$kind eq "branch"} {
    dict set branches $name $branch
  }
}
close $nets

set wired 0
set routed [def_net_statements $::env(ECO_ROUTED_DEF) [concat $whole [dict values $branches]]]
set old [def_net_statements $::env(ECO_BASE_DEF) [concat [dict keys $branches] [dict keys $trims]]]
dict for {name boxes} $trims {
  set key [string map {\\ ""} $name]
  dict set old $key [trim_wires [dict get $old $key] $boxes]
  if {![dict exists $branches $name]} {
    encode_wires [find_named Net $name] [list [dict get $old $key]]
    incr wired
  }
}
foreach name $whole {
  set net [find_named Net $name]
  set key [string map {\\ ""} $name]
  if {[dict exists $routed $key] && [string first "+ ROUTED" [dict get $routed $key]] >= 0} {
    encode_wires $net [list [dict get $routed $key]]
    incr wired
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    error "net $name was not routed"
  }
}
dict for {name branch} $branches {
  set key [string map {\\ ""} $name]
  encode_wires [find_named Net $name] [list [dict get $old $key] [dict get $routed [string map {\\ ""} $branch]]]
  incr wired
}
puts "eco metal apply: $wired nets take new wires"
write_db $::env(ECO_OUTPUT)
