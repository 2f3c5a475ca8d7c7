# metal-only ECO: the spliced layout as the next stage's database
source [file join [file dirname [file normalize [info script]]] ../common/kit.tcl]
source [file join [file dirname [file normalize [info script]]] ../common/load.tcl]
source [file join [file dirname [file normalize [info script]]] settings.tcl]

read_kit_lefs $top_vts
read_lef $::env(TILE_LEF)
read_def $::env(ECO_SPLICED_DEF)

# a DEF carries no core area, and the top's core is its die
set block [ord::get_db_block]
$block setCoreArea [$block getDieArea]
write_db $::env(ECO_OUTPUT)
