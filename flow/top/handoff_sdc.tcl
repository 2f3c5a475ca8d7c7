source [file join [file dirname [file normalize [info script]]] setup.tcl]
set handoff_sdc $::env(TOP_HANDOFF_SDC)

# The parasitics go in before the constraints, as in the final session, because the port budgets
# take their reference registers from the clock arrival that the constraints measure.
read_db $build/6_final.odb
foreach corner {SS FF} {
  read_spef -corner $corner $build/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

write_sdc -digits 4 $handoff_sdc.written
set input [open $handoff_sdc.written]
set lines [split [string trimright [read $input] \n] \n]
close $input

# Drop the library from set_driving_cell. The writer names the slow library, so a session that
# reads only the fast one would lose the drivers. The cell name alone finds each corner's own.
set output [open $handoff_sdc w]
puts $output "# written from the routed database by flow/top/handoff_sdc.tcl"
foreach line $lines {
  if {[string match "# generated-by*" $line]} {
    continue
  }
  if {[string match set_driving_cell* $line]} {
    regsub { -library \S+} $line {} line
  }
  puts $output $line
}
close $output
file delete $handoff_sdc.written
