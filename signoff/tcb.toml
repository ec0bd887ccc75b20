include = ["signoff/tcb.limits.toml", "signoff/tcb.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/tcb/results/1_synth.v"
odb = "build/tcb/results/6_final.odb"
gds = "build/tcb/results/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "tcb_bank"
lef = "build/tcb_bank/views/tcb_bank.lef"
gds = "build/tcb_bank/results/6_final.gds"
lib = { slow = "build/tcb_bank/views/tcb_bank_slow.lib", typical = "build/tcb_bank/views/tcb_bank_typical.lib", fast = "build/tcb_bank/views/tcb_bank_fast.lib" }

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches on the scan chains where a chain passes from one clock branch to another (flow/tcb/scan_order.tcl); they feed only scan inputs"

[[allow]]
what = "unread_input"
names = ["reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register map's writable fields are at most 8 bits wide, in bits 7 to 0 (interface specification, Register map); bits 31 to 8 of the write data are not stored"

[[mode]]
name = "func"
sdc = ["constraints/tcb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcb_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by script after placement"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan chain ends carry no data in func and get the whole period inside
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# register port crossing, a four-phase handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_reg_port.request"]
reason = "register request, a level held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_reg_file.acknowledge"]
reason = "core acknowledge, a level held until the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_reg_port.write", "u_control.u_reg_port.address", "u_control.u_reg_port.write_data"]
reason = "held from the request's rise until its acknowledge, taken on the core side when the synchronized request starts the access"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_reg_file.read_data"]
reason = "held while the acknowledge is up, taken on the register side when the synchronized acknowledge completes the access"

# resets, asynchronous at their ports
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset is synchronized in its own domain, and core_rst_n also in the register domain, whose port holds off completing an access while the core is in reset"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the reset ports drive the registers directly during shift"
