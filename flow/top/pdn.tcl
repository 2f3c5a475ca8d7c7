add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails in the spine, a mesh over the die, and the supply pins on M9 for the bumps
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $top_rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $top_rail_width -followpins
foreach {layer strap} [list M5 $top_strap_m5 M6 $top_strap_m6 M7 $top_strap_m7 M8 $top_strap_m8 M9 $top_strap_m9] {
  lassign $strap width pitch
  add_pdn_stripe -grid top -layer $layer -width $width -pitch $pitch -offset [expr {$pitch / 4}]
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default cut arrays break the via spacing rules above M6
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $top_cut_pitch_m7
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $top_cut_pitch_m9

# the tiles' M6 supply pins join the M7 straps from above
define_pdn_grid -name tiles -macro -cells $top_tile_master -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $top_cut_pitch_m7

pdngen
