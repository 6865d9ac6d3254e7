include = "signoff/dcu.limits.toml"
design = "design.json"

[files]
synth = "build/dcu/1_synth.v"

[[mode]]
name = "func"
sdc = ["flow/dcu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/dcu_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan is stitched after placement"
