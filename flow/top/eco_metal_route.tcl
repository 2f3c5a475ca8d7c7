# metal-only ECO: route the changed nets of the scratch layout, every other wire held as it is
source [file join [file dirname [file normalize [info script]]] ../common/kit.tcl]
source [file join [file dirname [file normalize [info script]]] ../common/load.tcl]
source [file join [file dirname [file normalize [info script]]] settings.tcl]

read_kit_lefs $top_vts
read_lef $::env(TILE_LEF)
read_def $::env(ECO_SCRATCH_DEF)

set top_layer $::env(ECO_TOP_LAYER)
set_routing_layers -signal $top_min_layer-$top_layer -clock $top_min_layer-$top_layer
global_route -verbose
detailed_route -output_drc $::env(ECO_ROUTE_DRC) -bottom_routing_layer $top_min_layer \
  -top_routing_layer $top_layer -verbose 1
write_def $::env(ECO_ROUTED_DEF)
