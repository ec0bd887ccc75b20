include = "signoff/tcb_bank.limits.toml"
design = "designs/tcb_bank.json"

[files]
synth = "build/tcb_bank/results/1_synth.v"
odb = "build/tcb_bank/results/6_final.odb"
gds = "build/tcb_bank/results/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# the top's descriptor SRAM, for the top's bench that tests the bank in place
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/tcb_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcb_bank_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by script after placement"

# bank boundary: the top launches from its routing registers and captures in
# its return stage, both beside the bank's pin edge
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
