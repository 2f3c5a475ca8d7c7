# dbf_tile, functional mode; times in ps, loads in fF

source /opt/signoff/sdc.tcl

# clocks
create_clock -name sample_clk -period 1000 [get_ports sample_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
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

# scan shift is off in this mode
set_case_analysis 0 [get_ports scan_en]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets: the outside's share of each path, counted from the tile's mean register
# arrival. They were revised once from flat timing of the eight placed tiles, by the rule
# of the tile constraints document (section "Port budgets"), which scripts/rebudget.py
# checks against these lines.

# sample domain ports
set sample_outside [at_mean_arrival sample_clk]
set_input_delay {*}$sample_outside -max 450 [get_ports {sample_data* sample_valid}]
set_input_delay {*}$sample_outside -min 10 [get_ports {sample_data* sample_valid}]
set_input_delay {*}$sample_outside -max 400 [get_ports {ring_in_*}]
set_input_delay {*}$sample_outside -min 10 [get_ports {ring_in_*}]
set_input_delay {*}$sample_outside -max 300 [get_ports {sync_tick sync_apply}]
set_input_delay {*}$sample_outside -min 10 [get_ports {sync_tick sync_apply}]
set_input_delay {*}$sample_outside -max 300 [get_ports {sample_rst_n}]
set_input_delay {*}$sample_outside -min 15 [get_ports {sample_rst_n}]
set_input_delay {*}$sample_outside -max 600 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$sample_outside -min 30 [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$sample_outside -max 350 [get_ports {ring_out_*}]
set_output_delay {*}$sample_outside -min -50 [get_ports {ring_out_*}]
set_output_delay {*}$sample_outside -max 600 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$sample_outside -min 60 [get_ports {scan_out[0] scan_out[1]}]

# fabric domain ports
set fabric_outside [at_mean_arrival fabric_clk]
set_input_delay {*}$fabric_outside -max 1100 [get_ports {cfg_sel cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$fabric_outside -min 75 [get_ports {cfg_sel cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$fabric_outside -max 300 [get_ports {fabric_rst_n}]
set_input_delay {*}$fabric_outside -min 45 [get_ports {fabric_rst_n}]
set_input_delay {*}$fabric_outside -max 1500 [get_ports {scan_in[2]}]
set_input_delay {*}$fabric_outside -min 30 [get_ports {scan_in[2]}]
set_output_delay {*}$fabric_outside -max 750 [get_ports {cfg_rdata*}]
set_output_delay {*}$fabric_outside -min 10 [get_ports {cfg_rdata*}]
set_output_delay {*}$fabric_outside -max 1500 [get_ports {scan_out[2]}]
set_output_delay {*}$fabric_outside -min -10 [get_ports {scan_out[2]}]

# crossings
# the two clocks are asynchronous: every crossing passes a synchronizer or a staged register
# that is stable when read, so it keeps a one-sample-period bound and no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks fabric_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks sample_clk]
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks sample_clk]
