# one bus, bit 0 first
proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# west to east: ring, configuration, resets with tick and scan, then the samples in the
# converter-interface block's bit order
set ring_pins [concat \
  [bus_bits ring_in_sum 48] [bus_bits ring_in_beam 3] ring_in_valid ring_in_frame \
  [bus_bits ring_out_sum 48] [bus_bits ring_out_beam 3] ring_out_valid ring_out_frame]
set config_pins [concat cfg_sel cfg_write [bus_bits cfg_addr 7] [bus_bits cfg_wdata 32] [bus_bits cfg_rdata 32]]
set control_pins [concat sample_rst_n fabric_rst_n sync_tick sync_apply scan_en [bus_bits scan_in 3] [bus_bits scan_out 3]]
set sample_pins [concat [bus_bits sample_data 48] sample_valid]
set signal_pins [concat $ring_pins $config_pins $control_pins $sample_pins]

# the clocks go in the middle of the field
set middle [expr {[llength $signal_pins] / 2}]
set pin_order [concat [lrange $signal_pins 0 [expr {$middle - 1}]] sample_clk fabric_clk [lrange $signal_pins $middle end]]

set block [ord::get_db_block]
set port_count [llength [$block getBTerms]]
if {$port_count != [llength $pin_order]} {
  error "pin order names [llength $pin_order] pins, the design has $port_count"
}

# even spacing along the south edge, alternating layers
set die [$block getDieArea]
set west [expr {[ord::dbu_to_microns [$die xMin]] + $tile_pin_edge_margin}]
set east [expr {[ord::dbu_to_microns [$die xMax]] - $tile_pin_edge_margin}]
set south [ord::dbu_to_microns [$die yMin]]
set step [expr {($east - $west) / ([llength $pin_order] - 1)}]
set index 0
foreach pin $pin_order {
  if {[$block findBTerm $pin] eq "NULL"} {
    error "no port $pin"
  }
  set layer [lindex $tile_pin_layers [expr {$index % [llength $tile_pin_layers]}]]
  place_pin -pin_name $pin -layer $layer -location [list [expr {$west + $index * $step}] $south] -force_to_die_boundary
  incr index
}
