# static drop estimate: bumps on a checkerboard, each rail's at top_bump_pitch,
# fed on every M9 strap of the rail under the bump's pad
foreach layer {M8 M9} {
  set_layer_rc -layer $layer -resistance $top_m8_m9_resistance
}
set die [$block getDieArea]
foreach tile [top_tiles] {
  set_pdnsim_inst_power -inst [$tile getName] -power $top_tile_power -corner SS
}

set ir_report [open $reports/3_place.ir.txt w]
set pitch [$block micronsToDbu $top_bump_pitch]
set pad [$block micronsToDbu $top_bump_pad]
foreach {net voltage shift} [list VDD $top_supply_voltage 0 VSS 0.0 [expr {$pitch / 2}]] {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2}]
    }
  }
  set straps [lsort -unique -integer $straps]
  set points {}
  for {set y [expr {$pitch / 4 + $shift}]} {$y < [$die yMax]} {incr y $pitch} {
    for {set x [expr {$pitch / 4 + $shift}]} {$x < [$die xMax]} {incr x $pitch} {
      foreach strap $straps {
        if {abs($strap - $x) > $pad / 2} continue
        foreach step {-1 0 1} {
          lappend points [list $strap [expr {$y + $step * $pad / 3}]]
        }
      }
    }
  }
  set sources [open $reports/3_place.sources_$net.txt w]
  foreach point $points {
    puts $sources [format "%.3f, %.3f, %.3f, %.3f" {*}[lmap value $point { $block dbuToMicrons $value }] \
      [lindex $top_strap_m9 0] $voltage]
  }
  close $sources
  set_pdnsim_net_voltage -net $net -voltage $voltage -corner SS
  analyze_power_grid -net $net -corner SS -vsrc $reports/3_place.sources_$net.txt \
    -voltage_file $reports/3_place.voltage_$net.csv
  set worst 0.0
  set file [open $reports/3_place.voltage_$net.csv]
  gets $file
  while {[gets $file line] >= 0} {
    set volts [lindex [split $line ,] end]
    set worst [expr {max($worst, abs($volts - $voltage))}]
  }
  close $file
  puts $ir_report [format "%s: %d feed points, worst static drop %.2f mV, %.2f%% of %.2f V" \
    $net [llength $points] [expr {1000 * $worst}] [expr {100 * $worst / $top_supply_voltage}] $top_supply_voltage]
}
close $ir_report
