# picture of a placed or routed level: openroad -exit with LAYOUT_DEF, LAYOUT_PNG and LAYOUT_LEFS set,
# and LAYOUT_HIGHLIGHT or LAYOUT_HIGHLIGHT_NETS under openroad -gui -exit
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

# cells to mark, one highlight colour per element of LAYOUT_HIGHLIGHT, a glob pattern or a braced
# list of them (needs openroad -gui)
if {[info exists ::env(LAYOUT_HIGHLIGHT)]} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  set group 0
  foreach pattern $::env(LAYOUT_HIGHLIGHT) {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[lsearch -glob $pattern [$inst getName]] >= 0 || [string match $pattern [$inst getName]]} {
        gui::highlight_inst [$inst getName] $group
        incr count
      }
    }
    if {!$count} {
      error "layout picture: $pattern matches no cell"
    }
    puts "layout picture: $count cells of $pattern in highlight group $group"
    incr group
  }
}

# nets to mark, after the cells, one group per glob pattern of LAYOUT_HIGHLIGHT_NETS
if {[info exists ::env(LAYOUT_HIGHLIGHT_NETS)]} {
  foreach pattern $::env(LAYOUT_HIGHLIGHT_NETS) {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
      if {[string match $pattern [$net getName]]} {
        gui::highlight_net [$net getName] $group
        incr count
      }
    }
    if {!$count} {
      error "layout picture: $pattern matches no net"
    }
    puts "layout picture: $count nets of $pattern in highlight group $group"
    incr group
  }
}

# the whole die, or LAYOUT_AREA (x1 y1 x2 y2 in um)
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
if {[info exists ::env(LAYOUT_AREA)]} {
  set area $::env(LAYOUT_AREA)
}
save_image -area $area \
  -resolution [expr {[info exists ::env(LAYOUT_RESOLUTION)] ? $::env(LAYOUT_RESOLUTION) : 0.1}] $::env(LAYOUT_PNG)
