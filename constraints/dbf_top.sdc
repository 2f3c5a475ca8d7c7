source /opt/signoff/sdc.tcl

# clocks
create_clock -name sample_clk -period 1000 [get_ports sample_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan enable is held low in functional mode; the shift mode times the chains
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {ring_out_* ahb_hrdata* ahb_hreadyout ahb_hresp}]

set sample [at_mean_arrival sample_clk]
set fabric [at_mean_arrival fabric_clk]

# sample words from the converter-interface block
set sample_inputs [get_ports {sample_data* sample_valid* sample_rst_n}]
set_input_delay {*}$sample -max 400 $sample_inputs
set_input_delay {*}$sample -min 0 $sample_inputs

# ring ingress and egress, over the link layer
set_input_delay {*}$sample -max 550 [get_ports ring_in_*]
set_input_delay {*}$sample -min 0 [get_ports ring_in_*]
set_output_delay {*}$sample -max 500 [get_ports ring_out_*]
set_output_delay {*}$sample -min 0 [get_ports ring_out_*]

# ahb-lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 1100 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1100 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# fabric reset, 40% of its clock
set_input_delay {*}$fabric -max 1000 [get_ports fabric_rst_n]
set_input_delay {*}$fabric -min 0 [get_ports fabric_rst_n]

# scan ports, 40% of the chain's clock; chain 16 is the fabric chain
set sample_scan_in {}
set sample_scan_out {}
for {set chain 0} {$chain < 18} {incr chain} {
  if {$chain != 16} {
    lappend sample_scan_in "scan_in\[$chain\]"
    lappend sample_scan_out "scan_out\[$chain\]"
  }
}
set_input_delay {*}$sample -max 400 [get_ports $sample_scan_in]
set_input_delay {*}$sample -min 0 [get_ports $sample_scan_in]
set_output_delay {*}$sample -max 400 [get_ports $sample_scan_out]
set_output_delay {*}$sample -min 0 [get_ports $sample_scan_out]
set_input_delay {*}$fabric -max 1000 [get_ports {scan_in[16]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$fabric -max 1000 [get_ports {scan_out[16]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[16]}]
set_input_delay {*}$sample -max 400 [get_ports scan_en]
set_input_delay {*}$sample -min 0 [get_ports scan_en]
set_input_delay {*}$fabric -max 1000 [get_ports scan_en] -add_delay
set_input_delay {*}$fabric -min 0 [get_ports scan_en] -add_delay
# The chains shift in the shift mode alone. With scan_en at 0 no scan input reaches a register
# and nothing reads a scan output, but the tiles' timing views keep the arcs of their scan
# ports whatever scan_en holds, so paths through those ports take no setup check here. Hold
# stays, and the top's own scan flops lose their scan paths to the case analysis. The layout
# checks' scan exception proof shows on the final netlists that these pins reach only scan
# inputs and scan outputs, behind enables driven from scan_en alone.
set_false_path -setup -through [get_pins u_tile_*/scan_in*]
# as above, for the tiles' scan outputs
set_false_path -setup -through [get_pins u_tile_*/scan_out*]

# clock crossings
# Every path from sample_clk to fabric_clk ends on a two-stage synchronizer or
# on a mirror register that a synchronized handshake loads while its source
# holds. Bound it to one sample period, so the bits of a word arrive together.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks fabric_clk]
# The same holds from fabric_clk to sample_clk, for the committed settings and
# the single-bit requests.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks sample_clk]
# hold has no meaning between the asynchronous clocks; the bounds above stay
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks fabric_clk]
# as above, in the other direction
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks sample_clk]
