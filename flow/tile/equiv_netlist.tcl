# the placed netlist for the equivalence check: scan outputs and the pinless taps left out
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/kit.tcl
source $flow_dir/settings.tcl
set build $::env(TILE_BUILD)

read_db $build/3_place.odb
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  if {[string match scan_out* [$port getName]]} {
    odb::dbBTerm_destroy $port
  }
}
write_verilog -remove_cells [list $kit_tap_master] $::env(TILE_EQUIV_NETLIST)
