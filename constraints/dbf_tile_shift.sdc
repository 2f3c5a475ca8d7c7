# dbf_tile, scan shift mode; times in ps, loads in fF

source /opt/signoff/sdc.tcl

# clocks: both shift at 100 MHz, each with its own chains
create_clock -name sample_clk -period 10000 [get_ports sample_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# ideal clocks stand for the tree until it is built, with the mean insertion delay that the
# routed tile measures at SS
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency 250 [get_clocks sample_clk]
  set_clock_latency 147 [get_clocks fabric_clk]
  set_clock_transition 30 [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the memories have a typical view only, so their own arcs carry twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# Every scan flop takes its scan input. The constant goes on the flops' select pins alone: held
# at 1 on a clock gate's test enable it would stop the timer from passing any clock edge through
# the gate, and every register behind a gate would go untimed.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets: the outside's share of each path, counted from the tile's mean register
# arrival. They were revised once from flat timing of the eight placed tiles, by the rule
# of the tile constraints document (section "Port budgets"), which scripts/rebudget.py
# checks against these lines.

# sample domain ports, chains 0 and 1
set sample_outside [at_mean_arrival sample_clk]
set_input_delay {*}$sample_outside -max 4000 [get_ports {sample_data* sample_valid}]
set_input_delay {*}$sample_outside -min 15 [get_ports {sample_data* sample_valid}]
set_input_delay {*}$sample_outside -max 4000 [get_ports {ring_in_*}]
set_input_delay {*}$sample_outside -min 15 [get_ports {ring_in_*}]
set_input_delay {*}$sample_outside -max 4000 [get_ports {sync_tick sync_apply}]
set_input_delay {*}$sample_outside -min 15 [get_ports {sync_tick sync_apply}]
set_input_delay {*}$sample_outside -max 4000 [get_ports {sample_rst_n}]
set_input_delay {*}$sample_outside -min 15 [get_ports {sample_rst_n}]
set_input_delay {*}$sample_outside -max 4600 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$sample_outside -min 30 [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$sample_outside -max 4000 [get_ports {ring_out_*}]
set_output_delay {*}$sample_outside -min -55 [get_ports {ring_out_*}]
set_output_delay {*}$sample_outside -max 4550 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$sample_outside -min 60 [get_ports {scan_out[0] scan_out[1]}]
set_input_delay {*}$sample_outside -max 4600 [get_ports {scan_en}]
set_input_delay {*}$sample_outside -min 30 [get_ports {scan_en}]

# fabric domain ports, chain 2
set fabric_outside [at_mean_arrival fabric_clk]
set_input_delay {*}$fabric_outside -max 4000 [get_ports {cfg_sel cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$fabric_outside -min 55 [get_ports {cfg_sel cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$fabric_outside -max 4000 [get_ports {fabric_rst_n}]
set_input_delay {*}$fabric_outside -min 45 [get_ports {fabric_rst_n}]
set_input_delay {*}$fabric_outside -max 4000 [get_ports {scan_in[2]}]
set_input_delay {*}$fabric_outside -min 20 [get_ports {scan_in[2]}]
set_output_delay {*}$fabric_outside -max 4000 [get_ports {cfg_rdata*}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {cfg_rdata*}]
set_output_delay {*}$fabric_outside -max 4000 [get_ports {scan_out[2]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[2]}]
set_input_delay {*}$fabric_outside -max 4600 [get_ports {scan_en}] -add_delay
set_input_delay {*}$fabric_outside -min 30 [get_ports {scan_en}] -add_delay

# crossings
# no chain mixes the clocks, and functional crossings carry nothing while shifting; they keep
# the functional bound of one sample period and no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks fabric_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks sample_clk]
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks sample_clk]
# scan_en reaches the clock gates of both domains; like the chains, it must settle within one
# shift period at every gate, so the crossing bound above does not apply to it
set_max_delay 10000 -from [get_ports scan_en]
