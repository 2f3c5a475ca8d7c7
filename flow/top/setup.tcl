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
