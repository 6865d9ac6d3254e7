name = "dcu-eco"
include = ["signoff/dcu.limits.toml", "signoff/dcu_common.toml"]

[files]
synth = "build/dcu/1_synth.v"
odb = "build/dcu/9_eco_metal.odb"
gds = "build/dcu/9_eco_metal.gds"

[frozen]
start = "build/dcu/8_final.odb"
keep = ["base_layers", "pins", "outline", "logic"]
# A fix may change M1 to M4 and the cuts V1 to V3 only, so V4 and every layer
# above it are held. The router can't be held there on a routed database, and
# the layers that it takes above M4 stand in signoff/pending.
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "metal-only ECO with spare cells on the signed-off base, edit list in eco/edits.tsv"
