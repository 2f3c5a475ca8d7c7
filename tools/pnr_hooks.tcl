# The routed-database repair of the layout scripts, in the place-and-route tool's own command:
# extraction, repair and incremental routing in rounds, until timing holds or nothing gains.
# Slew and load repair run only where asked, because the command's design repair also buffers
# against crosstalk, which no limit asks for. Hold repair can be left out: the command also
# buffers hold that would fail without fill, which put hold buffers back on paths whose setup
# the ECO had just recovered.
proc routed_timing_repair {rules layers hold_margin setup_margin repair_limits {repair_hold 1}} {
  lassign [split $layers -] bottom top
  set options [list -hold_margin $hold_margin -setup_margin $setup_margin \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]]
  if {!$repair_limits} {
    lappend options -skip_design
  }
  if {!$repair_hold} {
    lappend options -skip_hold
  }
  repair_routed_timing {*}$options
}

# Estimates of wire delay from the extraction rules, at every stage before extraction. The
# placement estimate from set_wire_rc put the top's fabric clock at the tile pins 50 ps later
# than extraction did at SS, and the global-route estimate 81 ps later, so the tree was balanced
# and hold repaired against delays that the routed top never had.
proc estimate_from_extraction_rules {rules} {
  set_extraction_rules_file $rules
}
