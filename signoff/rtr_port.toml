include = "signoff/rtr_port.limits.toml"
design = "designs/rtr_port.json"

# the flow's output folder of this level, which -D can point at another build
[vars]
build = "build/rtr_port"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtr_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtr_port_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rtr_port_mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# port budgets from the split of each boundary path with the top
[[timing.port]]
name = "rx_*"
input_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "tx_*"
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "sw_gnt_*"
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "sw_chg_*"
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into chains by the physical flow after synthesis"

# the workload's measured window, as make activity prints it ("power window"); the partition is fed over
# its TopMetal1 straps, which the top's TopMetal2 straps cover along their whole length
[power]
from_ns = 10066.485
to_ns = 30814.485

# inputs that the partition does not read at NUM_VC = 2
[[allow]]
what = "unread_input"
names = ["sw_gnt_vc[1]", "sw_gnt_vc[2]"]
reason = "the grant's VC field is three bits wide for NUM_VC up to 8, and with NUM_VC = 2 only bit 0 selects a VC"
