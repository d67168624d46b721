# Repair-only constraints of the partition's last eco round, read after rtr_port_func.sdc. The sign-off
# and the views keep the plan's budgets.
#
# The plan gives the link inputs 3.1 ns after the mean arrival at the partition's registers: the
# specification's 2.9 ns at the top's pins and 0.2 ns for the top's wire. Flat timing of release 1.5
# (slow corner, func) read rx2_valid into u_port2's u_rx.crc_data at +0.002 ns, where the partition alone
# reads +0.090 ns: the input arrives 0.088 ns later than the budget assumes. The top's input buffer and
# wire take 0.12 ns; the top's mean arrival, which the link budgets count from, lies about 0.08 ns after
# the partitions' registers, since the allocator's registers are clocked 1.0 ns late; and the top's tree
# ahead of the partition's clock pin (about 1.1 ns) is timed late for the launch and early for the
# capture, about 0.11 ns of on-chip variation that the partition alone does not see. That is 3.19 ns.
# The last round times the link inputs at 3.4 ns, 0.2 ns over the measured arrival, so that a rebuilt
# top has room. Of the link inputs only rx_valid, which enables the CRC register, came within 1.9 ns of
# its budget in release 1.5's partition.
source /opt/signoff/sdc.tcl
set eco_core_clock [at_mean_arrival clk]
set_input_delay {*}$eco_core_clock -max 3.4 [get_ports rx_*]
