# the flow's own gate after placement; any failure ends the run with exit 1
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/kit.tcl
source $flow_dir/../common/load.tcl
source $flow_dir/settings.tcl
set build $::env(TILE_BUILD)

read_kit_libs {SS FF} $tile_vts
read_db $build/3_place.odb

set failures {}
set report [open $build/reports/3_place.checks.txt w]
proc fail {text} {
  global failures report
  lappend failures $text
  puts $report "FAIL $text"
}

# constraints: every warning or error while they are read fails, 'not found' above all
utl::teeStringBegin
set read_error [catch {read_sdc $::env(TILE_SDC)} message]
set sdc_log [utl::teeStringEnd]
if {$read_error} {
  fail "constraints: $message"
}
foreach line [split $sdc_log "\n"] {
  if {[regexp {\[(WARNING|ERROR) } $line]} {
    fail "constraints: $line"
  }
}

# every endpoint constrained, and no other setup fault; the timing graph is built first so that
# the libraries' own warnings stay out of this
report_worst_slack -max > /dev/null
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [string trim [utl::teeStringEnd]]
if {$setup_log ne ""} {
  foreach line [lrange [split $setup_log "\n"] 0 19] {
    fail "timing setup: $line"
  }
}

# macros: placed, fixed in place, inside the core, on the grid, apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != [llength $kit_macro_masters]} {
  fail "macros: [llength $macros] in the design, [llength $kit_macro_masters] expected"
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$macro getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$macro getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $macro || [$other getName] <= $name} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}

# legal standard-cell placement
if {[catch {check_placement} message]} {
  fail "placement: $message"
}

# supplies: every supply pin on its net, and each net one grid from its pins
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "supply pins unconnected: $unconnected in all"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "grid $net: $message"
  }
}

puts $report "[llength $failures] failures"
close $report
if {[llength $failures]} {
  puts "flow checks: [llength $failures] failures, see reports/3_place.checks.txt"
  exit 1
}
puts "flow checks: pass"
