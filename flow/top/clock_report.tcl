# A tile clock pin's insertion delay at one corner and input slew, as its timing view gives it:
# the midpoint of the earliest and latest arrival at its registers (min_ and max_clock_tree_path
# of the rising edge), looked up in the view's table.
proc view_insertion {corner pin {slew 0.0}} {
  set path $::env(TILE_LIB_$corner)
  set file [open $path]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "$path has no pin $pin"
  }
  set end [string first "\n    pin(" $text [expr {$start + 1}]]
  set group [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set times {}
  foreach kind {min max} {
    if {![regexp "${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\)\\s*.\\s*values\\(\"(\[^\"\]+)\"\\)" $group -> template values]} {
      error "$path gives no ${kind}_clock_tree_path for $pin"
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
      lappend times [lindex $values 0]
      continue
    }
    if {![regexp "lu_table_template\\($template\\)\\s*.\[^\}\]*index_1\\(\"(\[^\"\]+)\"\\)" $text -> index]} {
      error "$path has no template $template"
    }
    lappend times [interpolate [split $index ,] $values $slew]
  }
  expr {([lindex $times 0] + [lindex $times 1]) / 2}
}

proc interpolate {index values x} {
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / double($x1 - $x0)}
}

# clock arrival at a pin at one corner, midway between early and late, for the rising edge
proc pin_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# the rising slew at a pin at one corner, its latest
proc pin_slew {pin corner} {
  with_output_to_variable text [list report_slews -scenes $corner $pin]
  if {[regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return $late
  }
  return 0.0
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# registers of the top by clock, clock gates apart; the tiles are blocks and report by their pins
proc clock_sinks {clock} {
  set flops {}
  set gates {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    if {[string match ICG* [get_property $cell ref_name]]} {
      lappend gates $pin
    } else {
      lappend flops $pin
    }
  }
  list $flops $gates
}

# Insertion and skew of each clock at each corner: the top's registers, and each tile's clock pin
# with its arrival plus the view's insertion delay, which is where the tile's own registers stand.
proc clock_tree_report {path} {
  set columns [sample_clock_columns]
  set output [open $path w]
  foreach clock {sample_clk fabric_clk} {
    lassign [clock_sinks $clock] flops gates
    foreach corner {SS FF} {
      puts $output "$clock at $corner"
      puts $output [format "  %-28s %6s %8s %8s %8s %8s" sinks count mean min max spread]
      foreach {label pins} [list "top registers" $flops "top clock gates" $gates] {
        set times {}
        foreach pin $pins {
          set time [pin_arrival $pin $clock $corner]
          if {$time ne ""} {
            lappend times $time
          }
        }
        if {![llength $times]} continue
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts $output [format "  %-28s %6d %8.1f %8.1f %8.1f %8.1f" $label [llength $times] [mean $times] $low $high \
          [expr {$high - $low}]]
        if {$label eq "top registers"} {
          set register_mean [mean $times]
        }
      }
      puts $output [format "  %-10s %8s %6s %6s %10s %12s" tile pin slew view "pin + view" "vs registers"]
      set tile_times {}
      foreach tile [get_cells -filter "ref_name == dbf_tile"] {
        set pin [get_pins [get_full_name $tile]/$clock]
        set arrival [pin_arrival $pin $clock $corner]
        set slew [pin_slew $pin $corner]
        set insertion [view_insertion $corner $clock $slew]
        lappend tile_times [expr {$arrival + $insertion}]
        puts $output [format "  %-10s %8.1f %6.1f %6.1f %10.1f %+12.1f" [get_full_name $tile] $arrival $slew $insertion \
          [expr {$arrival + $insertion}] [expr {$arrival + $insertion - $register_mean}]]
      }
      set low [tcl::mathfunc::min {*}$tile_times]
      set high [tcl::mathfunc::max {*}$tile_times]
      puts $output [format "  tiles' registers (pin + view) %.1f to %.1f, spread %.1f" $low $high [expr {$high - $low}]]
      if {$clock eq "sample_clk"} {
        puts $output [format "  %-10s %9s %8s %10s %10s %8s" column registers mean "tile pins" "+ view" offset]
        foreach column $columns {
          lassign $column index tile_pins register_pins
          set times [lmap pin $register_pins { pin_arrival $pin $clock $corner }]
          set registers [expr {[llength $times] ? [mean $times] : 0.0}]
          set pins [mean [lmap pin $tile_pins { pin_arrival $pin $clock $corner }]]
          set insertion [mean [lmap pin $tile_pins { view_insertion $corner $clock [pin_slew $pin $corner] }]]
          puts $output [format "  %-10s %9d %8.1f %10.1f %10.1f %+8.1f" "column $index" [llength $times] $registers \
            $pins [expr {$pins + $insertion}] [expr {$pins + $insertion - $registers}]]
        }
      }
      puts $output ""
    }
  }
  close $output
}

# the column whose tap a clock pin hangs from, through the tree's buffers and clock gates
proc column_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[regexp {^sample_clk_(registers|tiles|gates)_(\d+)_out$} [$net getName] -> side index]} {
      return $index
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# the clock gate that a register's clock passes, by its instance name, or nothing
proc gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# {column tile_pins register_pins} for each tap of the sample clock, by the pins' names
proc sample_clock_columns {} {
  set tiles [dict create]
  set registers [dict create]
  foreach tile [get_cells -filter "ref_name == dbf_tile"] {
    set pin [get_pins [get_full_name $tile]/sample_clk]
    dict lappend tiles [column_of [sta::sta_to_db_pin $pin]] [get_full_name $pin]
  }
  lassign [clock_sinks sample_clk] flops
  foreach pin $flops {
    set index [column_of [sta::sta_to_db_pin $pin]]
    if {$index eq ""} {
      error "[get_full_name $pin] hangs from no sample_clk tap"
    }
    dict lappend registers $index [get_full_name $pin]
  }
  lmap index [lsort -integer [dict keys $tiles]] {
    list $index [dict get $tiles $index] [expr {[dict exists $registers $index] ? [dict get $registers $index] : {}}]
  }
}
