# settings come from the environment, so one script serves both levels
set top $::env(SYNTH_TOP)
set sources $::env(SYNTH_SOURCES)
set vts $::env(SYNTH_VTS)
source $::env(SYNTH_KIT)

set_thread_count $::env(SYNTH_THREADS)

# libraries: cells first, for the units, then the macros
set libraries [concat [kit_cell_libs SS $vts] [kit_macro_libs]]
read_liberty $libraries
read_lef [concat [list $kit_tech_lef] [kit_cell_lefs $vts] [kit_macro_lefs]]
set_dont_use $kit_dont_use
flow_source $kit_rc_tcl

# registers keep their names and polarity for the rtl and equivalence checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$sources

# with SYNTH_REFERENCE set, write the equivalence reference and its job instead of a netlist
if {[info exists ::env(SYNTH_REFERENCE)]} {
  set reference $::env(SYNTH_REFERENCE)
  if {$::env(SYNTH_REMOVED_PORTS) ne ""} {
    remove_ports $::env(SYNTH_REMOVED_PORTS)
  }
  write_reference -findings $reference.findings $reference
  set template [open $::env(SYNTH_JOB_TEMPLATE)]
  set job [read $template]
  close $template
  set job [string map [list \
    @TOP@ $top \
    @LIBERTY@ "\[[join [lmap file $libraries { string cat ' $file ' }] {, }]\]" \
    @CLOCKS@ "\[[join [lmap clock $::env(SYNTH_CLOCKS) { string cat ' $clock ' }] {, }]\]" \
    @THREADS@ $::env(SYNTH_THREADS) \
    @WALL@ $::env(SYNTH_EQUIV_WALL_S) \
  ] $job]
  set output [open $::env(SYNTH_JOB) w]
  puts -nonewline $output $job
  close $output
  exit 0
}

# instantiated clock gates stay, also those whose enable is constant
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $::env(SYNTH_STAGES)

set reports $::env(SYNTH_REPORTS)
report_results > $reports/1_synth.results.txt
report_cell_usage -flat > $reports/1_synth.cells.txt
report_estimate -path_count 4 > $reports/1_synth.estimate.txt
report_checks -path_count 10 > $reports/1_synth.paths.txt
write_netlist $::env(SYNTH_NETLIST)
