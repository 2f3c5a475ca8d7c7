proc find_named {kind name} {
  set found [$::block find$kind $name]
  if {$found eq "NULL"} {
    set found [$::block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  return $found
}

# The ECO's connections, line by line: a new net, a pin moved onto a net, or a pin left open.
# Returns the nets that lost pins and those that gained pins (each with the pins), and the new
# nets.
proc apply_edits {path} {
  set lost [dict create]
  set gained [dict create]
  set created [dict create]
  set edits [open $path]
  set number 0
  while {[gets $edits line] >= 0} {
    incr number
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words]} continue
    lassign $words action name pin net_name
    if {$action eq "net"} {
      if {[find_named Net $name] ne "NULL"} {
        error "edits line $number: net $name exists"
      }
      odb::dbNet_create $::block $name
      dict set created $name 1
      continue
    }
    set inst [find_named Inst $name]
    if {$inst eq "NULL"} {
      error "edits line $number: no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "edits line $number: $name has no pin $pin"
    }
    # spares, their ties and tie nets are dont_touch in the routed database: the mark is lifted
    # for the change and put back after it
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      dict lappend lost [$old getName] $iterm
      set old_kept [$old isDoNotTouch]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch $old_kept
    }
    if {$action eq "connect"} {
      set net [find_named Net $net_name]
      if {$net eq "NULL"} {
        error "edits line $number: no net $net_name"
      }
      set net_kept [$net isDoNotTouch]
      $net setDoNotTouch 0
      $iterm connect $net
      $net setDoNotTouch $net_kept
      dict lappend gained [$net getName] $iterm
    } elseif {$action ne "disconnect"} {
      error "edits line $number: cannot read '$line'"
    }
    $inst setDoNotTouch $kept
  }
  close $edits
  return [list $lost $gained $created]
}

# the NETS statements of a DEF for the named nets (backslashes dropped), as name -> text
proc def_net_statements {path names} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted [string map {\\ ""} $name] 1
  }
  set found [dict create]
  set handle [open $path]
  set in_nets 0
  set current ""
  set text ""
  while {[gets $handle line] >= 0} {
    if {!$in_nets} {
      set in_nets [regexp {^NETS \d+ ;} $line]
      continue
    }
    if {[regexp {^END NETS} $line]} break
    if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
      set current [string map {\\ ""} $name]
      set text ""
    }
    if {[dict exists $wanted $current]} {
      append text " " $line
      if {[regexp {;\s*$} $line]} {
        dict set found $current $text
      }
    }
  }
  close $handle
  return $found
}

# The wires of a DEF statement, from its first ROUTED on, written into the net's wire by the
# database's encoder: paths, points, vias and patches, which is all that the router writes.
proc encode_wires {net statements} {
  set tech [[ord::get_db] getTech]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set paths 0
  foreach text $statements {
    set start [string first "+ ROUTED" $text]
    if {$start < 0} {
      error "no wires in the statement of [$net getName]"
    }
    set tokens [regexp -all -inline {\S+} [string range $text [expr {$start + 8}] end]]
    set tokens [linsert $tokens 0 NEW]
    set index 0
    set x 0
    set y 0
    while {$index < [llength $tokens]} {
      set token [lindex $tokens $index]
      switch -- $token {
        NEW {
          set layer [$tech findLayer [lindex $tokens [incr index]]]
          if {$layer eq "NULL"} {
            error "unknown layer in the wires of [$net getName]"
          }
          $encoder newPath $layer ROUTED
          incr paths
          incr index
        }
        ( {
          set point [lrange $tokens [expr {$index + 1}] [expr {$index + 2}]]
          if {[lindex $point 0] ne "*"} { set x [lindex $point 0] }
          if {[lindex $point 1] ne "*"} { set y [lindex $point 1] }
          if {[lindex $tokens [expr {$index + 3}]] ne ")"} {
            error "a point with an extension in the wires of [$net getName]"
          }
          $encoder addPoint $x $y
          incr index 4
        }
        RECT {
          lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] x1 y1 x2 y2
          $encoder addRect $x1 $y1 $x2 $y2
          incr index 7
        }
        ";" {
          incr index
        }
        default {
          set via [$tech findVia $token]
          if {$via ne "NULL"} {
            $encoder addTechVia $via
          } else {
            set via [[$net getBlock] findVia $token]
            if {$via eq "NULL"} {
              error "unknown via $token in the wires of [$net getName]"
            }
            $encoder addVia $via
          }
          incr index
        }
      }
    }
  }
  $encoder end
  return $paths
}

# A DEF statement's wires without the pieces on M1 and M2 that reach into any of the boxes (the
# pins that the net lost), so that the rest of its wires stay as they are.
proc trim_wires {text boxes} {
  set tech [[ord::get_db] getTech]
  set start [string first "+ ROUTED" $text]
  set tokens [regexp -all -inline {\S+} [string range $text [expr {$start + 8}] end]]
  set pieces {}
  set piece {}
  foreach token [concat $tokens NEW] {
    if {$token eq "NEW" || $token eq ";"} {
      if {[llength $piece]} {
        lappend pieces $piece
      }
      set piece {}
    } else {
      lappend piece $token
    }
  }
  set kept {}
  set x 0
  set y 0
  foreach piece $pieces {
    set level [[$tech findLayer [lindex $piece 0]] getRoutingLevel]
    set inside 0
    foreach {open px py close} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} [join $piece " "]] {
      if {$px ne "*"} { set x $px }
      if {$py ne "*"} { set y $py }
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          set inside 1
        }
      }
    }
    if {!($inside && $level <= 2)} {
      lappend kept [join $piece " "]
    }
  }
  return "+ ROUTED [join $kept { NEW }]"
}
