create_clock -name clk -period 40.0 [get_ports clk]

# scan shift selects the chains and test mode opens the clock gates, while the reset is held released
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]

source [file join [file dirname [info script]] rtr_port_common.sdc]

# clk: scan chains, from the tester through the top
set_input_delay {*}$core_clock -max 12.0 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 12.0 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out*]
