proc read_kit_lefs {vts} {
  global kit_tech_lef
  read_lef $kit_tech_lef
  foreach lef [concat [kit_cell_lefs $vts] [kit_macro_lefs]] {
    read_lef $lef
  }
}

# corners are named after their Liberty corner (SS, FF); the first one is the default. The macros
# have one typical view, which every corner reads.
proc read_kit_libs {corners vts} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    foreach lib [concat [kit_cell_libs $corner $vts] [kit_macro_libs]] {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

proc find_macro {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one instance of $master_name, found [llength $found]"
  }
  return [lindex $found 0]
}

proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

proc macro_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}
