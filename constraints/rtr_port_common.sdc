set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# boundary drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The outputs into the top's logic drive its wires to the allocator, the crossbar and the registers:
# up to 0.37 pF a net in the top's global route, 0.20 pF on average for the outer two partitions,
# whose wires cross their neighbour.
# The flow gives their port buffers the strongest size (flow/place.tcl).
set top_outputs [get_ports {sw_req_* sw_flits* sw_rd_* sw_cred_* sw_retry_free* sw_table_free* st_* ev_* bist_done bist_fail bist_busy}]
set_load 0.30 $top_outputs
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# clk: receive link at the west edge
set link_inputs [get_ports rx_*]
set_input_delay {*}$core_clock -max 3.1 $link_inputs
set_input_delay {*}$core_clock -min 0.0 $link_inputs

# clk: transmit link at the east edge
set link_outputs [get_ports tx_*]
set_output_delay {*}$core_clock -max 3.1 $link_outputs
set_output_delay {*}$core_clock -min 0.0 $link_outputs

# clk: switch side, registered at both ends
set switch_inputs [get_ports sw_in_*]
set_input_delay {*}$core_clock -max 5.0 $switch_inputs
set_input_delay {*}$core_clock -min 0.0 $switch_inputs
set switch_outputs [get_ports {sw_req_* sw_flits* sw_rd_* sw_cred_* sw_retry_free* sw_table_free*}]
set_output_delay {*}$core_clock -max 5.0 $switch_outputs
set_output_delay {*}$core_clock -min 0.0 $switch_outputs

# clk: grant and charge, straight from the top's grant register into logic
set grant_inputs [get_ports {sw_gnt_valid sw_gnt_vc* sw_chg_*}]
set_input_delay {*}$core_clock -max 3.5 $grant_inputs
set_input_delay {*}$core_clock -min 0.0 $grant_inputs

# clk: configuration, status, events and memory test
set register_inputs [get_ports {cfg_* bist_start}]
set_input_delay {*}$core_clock -max 5.0 $register_inputs
set_input_delay {*}$core_clock -min 0.0 $register_inputs
set register_outputs [get_ports {st_* ev_* bist_done bist_fail bist_busy}]
set_output_delay {*}$core_clock -max 5.0 $register_outputs
set_output_delay {*}$core_clock -min 0.0 $register_outputs

# clk: core reset, released by a register in the top
set_input_delay {*}$core_clock -max 3.0 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_n]
