# scan enable
# OpenSTA passes no rising edge through a clock gate whose test enable is held at 1, so flat
# timing holds scan_en at 1 on the scan flops' select pins alone and leaves the gates' test
# enables free, which times the registers behind the gates with their clocks.
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]

# scan_en does not change while the chains shift, so no path starts at it
set_false_path -from [get_ports scan_en]
