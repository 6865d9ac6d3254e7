include = ["signoff/dcu.limits.toml", "signoff/dcu_common.toml"]

[files]
synth = "build/dcu/1_synth.v"
odb = "build/dcu/8_final.odb"
gds = "build/dcu/8_final.gds"
