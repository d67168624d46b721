include = "signoff/rtr_top.limits.toml"
design = "design.json"

# the flow's output folders of this level and of the partition, which -D can point at another build
[vars]
build = "build/rtr_top"
partition = "build/rtr_port"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtr_top_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rtr_top_mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the top is built on the copy of the partition's abstract without its Metal5 obstruction, which the
# top's database carries as a routing obstruction of its own; the hand-off LEF beside it keeps it
[[macro]]
name = "rtr_port"
lef = "$partition/views/rtr_port_top.lef"
gds = "$partition/final.gds"
lib = { slow = "$partition/views/rtr_port_slow.lib", typical = "$partition/views/rtr_port_typ.lib", fast = "$partition/views/rtr_port_fast.lib" }

# scan ports, and the functional budgets kept in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rx*"
modes = ["shift"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "tx*"
modes = ["shift"]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "inj_*"
modes = ["shift"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ej_*"
modes = ["shift"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# clocks and resets
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "both resets are asserted asynchronously and released through two-stage synchronizers"

# clk and pclk
[[crossing]]
scheme = "reset"
from = ["core_reset_sync"]
reason = "the synchronized core reset clears the APB side's copy of the core reset state at once and is released through its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_q", "u_apb.acknowledge_q"]
reason = "the APB request and the core acknowledge form a four-phase handshake, each level held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.core_alive"]
reason = "the APB side's view of the core reset is a level that changes only around a reset, and the core side reads it through the two-stage u_alive_echo synchronizer"

[[crossing]]
scheme = "qualified"
from = ["reg_address", "reg_wdata", "reg_write"]
reason = "the APB side holds the transfer while its request is high, and the core samples it only after the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_apb.response_data_q", "u_apb.response_error_q"]
to = ["apb_prdata", "apb_pslverr"]
reason = "the core writes the response before it raises the acknowledge, and the APB side samples it only after the synchronized acknowledge arrives"

# register bits that the interface manual leaves out
[[allow]]
what = "constant_output"
names = ["apb_prdata[16]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[24]",
         "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "every register but ID holds 16 bits, and the bits of ID's constant 0x4852_5452 that are zero above bit 15 read 0 in every register"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]",
         "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]",
         "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the writable registers hold 16 bits, and bits 31:16 of a write are ignored"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave starts each transfer in the setup phase and never raises apb_pready before the access phase, so the enable adds nothing"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into chains by the physical flow after synthesis"

# the workload's measured window, as make activity prints it ("power window"), where every input runs at
# full rate; supply enters only at the six TopMetal2 taps of each rail, three on each of the north and
# south buses
[power]
from_ns = 10066.485
to_ns = 30814.485
sources.VDD = [["TopMetal2", 618.0, 41.0], ["TopMetal2", 1854.0, 41.0], ["TopMetal2", 3090.0, 41.0],
               ["TopMetal2", 618.0, 2589.46], ["TopMetal2", 1854.0, 2589.46], ["TopMetal2", 3090.0, 2589.46]]
sources.VSS = [["TopMetal2", 618.0, 13.5], ["TopMetal2", 1854.0, 13.5], ["TopMetal2", 3090.0, 13.5],
               ["TopMetal2", 618.0, 2616.96], ["TopMetal2", 1854.0, 2616.96], ["TopMetal2", 3090.0, 2616.96]]
