# picture of a placed or routed level: openroad -exit with LAYOUT_DEF, LAYOUT_PNG and LAYOUT_LEFS set
source flow/common/kit.tcl

read_lef $kit_tech_lef
foreach lef [concat [kit_cell_lefs {RVT LVT SLVT}] [kit_macro_lefs] $::env(LAYOUT_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# the supply mesh would cover the cells, so this session drops its wires
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

save_image -resolution [expr {[info exists ::env(LAYOUT_RESOLUTION)] ? $::env(LAYOUT_RESOLUTION) : 0.1}] $::env(LAYOUT_PNG)
