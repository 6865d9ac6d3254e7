name = "dcu-eco"
include = ["signoff/dcu.limits.toml", "signoff/dcu_common.toml"]

[files]
synth = "build/dcu/1_synth.v"
odb = "build/dcu/9_eco_metal.odb"
gds = "build/dcu/9_eco_metal.gds"

[frozen]
start = "build/dcu/8_final.odb"
keep = ["base_layers", "pins", "outline", "logic"]
layers = ["V1", "M2", "V2", "M3", "V3", "M4"]
reason = "metal-only ECO with spare cells on the signed-off base, edit list in eco/edits.tsv"
