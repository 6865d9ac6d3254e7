name = "dcu-eco"
include = ["signoff/dcu.limits.toml", "signoff/dcu_common.toml"]

[files]
synth = "build/dcu/1_synth.v"
odb = "build/dcu/9_eco_metal.odb"
gds = "build/dcu/9_eco_metal.gds"

[frozen]
start = "build/dcu/8_final.odb"
keep = ["base_layers", "pins", "outline", "logic"]
# Held unchanged: every layer above M6. The new wires and their vias use M1 to M6,
# M6 for one via of the net that edit 7 cut (hold11089 to its new spare).
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "metal-only ECO with spare cells on the signed-off base, edit list in eco/edits.tsv"
