source /opt/signoff/sdc.tcl

# clocks
create_clock -name sample_clk -period 10000 [get_ports sample_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Every scan flop takes its scan input. The constant goes on the flops' select pins alone: held
# at 1 on a clock gate's test enable it would stop the timer from passing any clock edge through
# the gate, and every register behind a gate would go untimed. This holds for the tiles' flops
# in flat timing too.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {ring_out_* ahb_hrdata* ahb_hreadyout ahb_hresp}]

set sample [at_mean_arrival sample_clk]
set fabric [at_mean_arrival fabric_clk]

# every port at 40% of its clock
set sample_inputs {sample_data* sample_valid* sample_rst_n ring_in_* scan_en}
set sample_outputs {ring_out_*}
set fabric_inputs {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready fabric_rst_n}
set fabric_outputs {ahb_hrdata* ahb_hreadyout ahb_hresp}
for {set chain 0} {$chain < 18} {incr chain} {
  if {$chain == 16} {
    lappend fabric_inputs "scan_in\[$chain\]"
    lappend fabric_outputs "scan_out\[$chain\]"
  } else {
    lappend sample_inputs "scan_in\[$chain\]"
    lappend sample_outputs "scan_out\[$chain\]"
  }
}
set sample_inputs [get_ports $sample_inputs]
set sample_outputs [get_ports $sample_outputs]
set fabric_inputs [get_ports $fabric_inputs]
set fabric_outputs [get_ports $fabric_outputs]
set_input_delay {*}$sample -max 4000 $sample_inputs
set_input_delay {*}$sample -min 0 $sample_inputs
set_output_delay {*}$sample -max 4000 $sample_outputs
set_output_delay {*}$sample -min 0 $sample_outputs
set_input_delay {*}$fabric -max 4000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 4000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs
set_input_delay {*}$fabric -max 4000 [get_ports scan_en] -add_delay
set_input_delay {*}$fabric -min 0 [get_ports scan_en] -add_delay

# clock crossings
# No chain mixes the clocks, so only the functional crossings join them, and
# those end on synchronizers as in functional mode. Keep the functional bound.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks fabric_clk]
# as above, in the other direction
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks sample_clk]
# hold has no meaning between the two asynchronous clocks; the bounds above stay
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks fabric_clk]
# as above, in the other direction
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks sample_clk]
# scan_en reaches the clock gates of both domains and the tiles; like the chains, it must settle
# within one shift period at every gate, so the crossing bound above does not apply to it
set_max_delay 10000 -from [get_ports scan_en]
