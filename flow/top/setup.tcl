set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/kit.tcl
source $flow_dir/../common/load.tcl
source $flow_dir/settings.tcl

set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports

# the tile's timing views, once written, join the cell libraries at each corner
read_kit_libs {SS FF} $top_vts
foreach corner {SS FF} {
  if {[info exists ::env(TILE_LIB_$corner)] && [file exists $::env(TILE_LIB_$corner)]} {
    read_liberty -corner $corner $::env(TILE_LIB_$corner)
  }
}

read_kit_lefs $top_vts
read_lef $::env(TILE_LEF)

proc top_tiles {} {
  set tiles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::top_tile_master} {
      dict set tiles [$inst getName] $inst
    }
  }
  lmap name [lsort -dictionary [dict keys $tiles]] { dict get $tiles $name }
}

# Timing repair may join logic straight onto a port's net when it rebuilds a cone or swaps
# pins. Every such port gets a buffer of its own again, at its pin, so that each digital port
# keeps a buffer between it and the logic.
proc mend_port_buffers {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set mended {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$bterm getName] in $::top_unbuffered_ports} continue
    set logic {}
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend logic $iterm
      }
    }
    if {![llength $logic]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set name port_buffer_[string map {[ _ ] ""} [$bterm getName]]
    set buffer [odb::dbInst_create $block $master $name]
    set inner [odb::dbNet_create $block ${name}_net]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    lappend mended [$bterm getName]
  }
  puts "port buffers mended: [llength $mended] [lrange $mended 0 9]"
}
