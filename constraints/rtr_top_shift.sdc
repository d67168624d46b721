create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

# scan shift selects the chains, and test mode opens the clock gates and bypasses the reset synchronizers
# while the tester holds both resets released
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports {rst_n presetn}]

source [file join [file dirname [info script]] rtr_top_common.sdc]

# clk: core scan chains from the tester
set core_scan_in [get_ports {scan_in[19:0]}]
set_input_delay {*}$core_clock -max 10.0 $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set core_scan_out [get_ports {scan_out[19:0]}]
set_output_delay {*}$core_clock -max 10.0 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out

# pclk: APB scan chain from the tester
set_input_delay {*}$apb_clock -max 10.0 [get_ports {scan_in[20]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[20]}]
set_output_delay {*}$apb_clock -max 10.0 [get_ports {scan_out[20]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[20]}]
