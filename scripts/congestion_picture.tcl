# the placed spine around one spot: global-route edges over their capacity as rulers, and the
# cells of the named groups highlighted; openroad -exit with CONGESTION_DEF, CONGESTION_REPORT,
# CONGESTION_AREA (x1 y1 x2 y2 in um), CONGESTION_GROUPS (glob patterns, one colour each),
# CONGESTION_PNG and LAYOUT_LEFS set
source flow/common/kit.tcl

read_lef $kit_tech_lef
foreach lef [concat [kit_cell_lefs {RVT LVT SLVT}] [kit_macro_lefs] $::env(LAYOUT_LEFS)] {
  read_lef $lef
}
read_def $::env(CONGESTION_DEF)

foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false

set report [open $::env(CONGESTION_REPORT)]
set edges 0
foreach line [split [read $report] \n] {
  if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x1 y1 x2 y2]} {
    gui::add_ruler $x1 $y1 $x2 $y2 "" ""
    incr edges
  }
}
close $report
puts "congestion picture: $edges edges over capacity"

set group 0
foreach pattern $::env(CONGESTION_GROUPS) {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      gui::highlight_inst [$inst getName] $group
      incr count
    }
  }
  puts "congestion picture: group $group, $pattern, $count cells"
  incr group
}

save_image -area $::env(CONGESTION_AREA) -resolution 0.08 $::env(CONGESTION_PNG)
