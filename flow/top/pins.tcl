proc bits {name count {first 0}} {
  set names {}
  for {set i $first} {$i < $first + $count} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

proc sample_word {tile} {
  concat [bits sample_data 48 [expr {48 * $tile}]] [list "sample_valid\[$tile\]"]
}

# pin groups from north to south along the spine's west and east ends
set ring_in [concat [bits ring_in_sum 48] [bits ring_in_beam 3] ring_in_valid ring_in_frame]
set ring_out [concat [bits ring_out_sum 48] [bits ring_out_beam 3] ring_out_valid ring_out_frame]
set ahb_in [concat ahb_hsel [bits ahb_haddr 16] [bits ahb_htrans 2] ahb_hwrite [bits ahb_hsize 3] \
  [bits ahb_hburst 3] [bits ahb_hprot 4] [bits ahb_hwdata 32] ahb_hready]
set ahb_out [concat [bits ahb_hrdata 32] ahb_hreadyout ahb_hresp]
set clocks {sample_rst_n sample_clk fabric_clk fabric_rst_n}
set scan [concat scan_en [bits scan_in 18] [bits scan_out 18]]
set west_groups [list [sample_word 0] $ring_in $ahb_in $clocks $ahb_out $scan $ring_out [sample_word 7]]
set east_groups [list [sample_word 3] [sample_word 2] [sample_word 1] [sample_word 6] [sample_word 5] \
  [sample_word 4]]

# each group gets a stretch of the edge in proportion to its pins
set pin_margin 0.5
proc constrain_edge {edge groups top bottom} {
  set total 0
  foreach group $groups {
    incr total [llength $group]
  }
  set step [expr {($top - $bottom) / $total}]
  set y $top
  foreach group $groups {
    set low [expr {$y - $step * [llength $group]}]
    set_io_pin_constraint -pin_names $group -region [format "%s:%.3f-%.3f" $edge $low $y]
    set_io_pin_constraint -pin_names $group -group -order
    set y $low
  }
}
constrain_edge left $west_groups [expr {$spine_top - $pin_margin}] [expr {$spine_bottom + $pin_margin}]
constrain_edge right $east_groups [expr {$spine_top - $pin_margin}] [expr {$spine_bottom + $pin_margin}]

place_pins -hor_layers $top_pin_layers -ver_layers M5
