# Repair-only constraints of the partition's last eco round, read after rtr_port_func.sdc. The sign-off
# and the views keep the plan's budgets.
#
# The plan gives the link inputs 3.1 ns after the mean arrival at the partition's registers: the
# specification's 2.9 ns at the top's pins and 0.2 ns for the top's side. Flat timing of release 1.5
# (slow corner, func) reads rx2_valid into u_port2's u_rx.crc_data[25] at +0.002 ns, where the partition
# alone reads +0.090 ns. By the two runs' paths, the input reaches the partition 0.091 ns later than the
# budget assumes:
#   - the top's input buffer and wire take 0.106 ns more than the partition's own input;
#   - the top's tree adds 1.168 ns late (for the reference) and 1.057 ns early (for the capture) at
#     u_port2's first clock buffer over the partition alone, 0.111 ns of on-chip variation with no
#     common path to credit, which the partition alone does not see;
#   - the flat run's reference register, at the mean arrival over both levels, is in u_port3 and is
#     clocked 0.074 ns later than u_port2's first clock buffer plus the partition's own reference
#     latency: 0.029 ns since u_port3's first clock buffer is later than u_port2's, and 0.045 ns from
#     its place in u_port3's tree;
# together 0.291 ns against the 0.2 ns, or an arrival at 3.191 ns. The last round times the link inputs at
# 3.4 ns, about 0.2 ns over that, so that a top rebuilt on the new partition has room. Of the link inputs
# only rx_valid, which enables the CRC register, came within 1.9 ns of its budget in release 1.5's
# partition.
source /opt/signoff/sdc.tcl
set eco_core_clock [at_mean_arrival clk]
set_input_delay {*}$eco_core_clock -max 3.4 [get_ports rx_*]
