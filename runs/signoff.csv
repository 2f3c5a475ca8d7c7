name,figure,value
dbf_tile,bench_egress_msps,250
dbf_tile,bench_element_msps,31.25
dbf_tile,cell_area_um2,5335.87
dbf_tile,core_area_um2,13642.2
dbf_tile,die_area_um2,14696.6
dbf_tile,excepted_endpoints,902
dbf_tile,exceptions,11
dbf_tile,hold_slack_ns,0.008164
dbf_tile,max_delays_ns,11
dbf_tile,period_ns,1
dbf_tile,power_mw,24.1256
dbf_tile,setup_slack_ns,0.050559
dbf_tile,synth_cells,26039
dbf_tile,timed_endpoints,34588
dbf_tile,wire_length_um,118782
dbf_top,bench_egress_msps,250
dbf_top,bench_element_msps,31.25
dbf_top,cell_area_um2,1803.14
dbf_top,core_area_um2,29356
dbf_top,die_area_um2,150116
dbf_top,excepted_endpoints,588
dbf_top,exceptions,13
dbf_top,hold_slack_ns,0.012648
dbf_top,max_delays_ns,11
dbf_top,period_ns,1
dbf_top,power_mw,199.159
dbf_top,setup_slack_ns,0.070063
dbf_top,synth_cells,5572
dbf_top,timed_endpoints,12567
dbf_top,wire_length_um,284983
dbf_top_eco,bench_egress_msps,250
dbf_top_eco,bench_element_msps,31.25
dbf_top_eco,cell_area_um2,1735.95
dbf_top_eco,core_area_um2,29356
dbf_top_eco,die_area_um2,150116
dbf_top_eco,excepted_endpoints,444
dbf_top_eco,exceptions,12
dbf_top_eco,hold_slack_ns,0.013631
dbf_top_eco,max_delays_ns,1
dbf_top_eco,period_ns,1
dbf_top_eco,power_mw,198.822
dbf_top_eco,setup_slack_ns,0.072124
dbf_top_eco,synth_cells,5567
dbf_top_eco,timed_endpoints,12459
dbf_top_eco,wire_length_um,286226
