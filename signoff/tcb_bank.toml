include = "signoff/tcb_bank.limits.toml"
design = "designs/tcb_bank.json"

[files]
synth = "build/tcb_bank/results/1_synth.v"
odb = "build/tcb_bank/results/6_final.odb"
gds = "build/tcb_bank/results/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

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
