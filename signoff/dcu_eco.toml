name = "dcu-eco"
include = ["signoff/dcu.limits.toml", "signoff/dcu_common.toml"]

[files]
synth = "build/dcu/1_synth.v"
odb = "build/dcu/9_eco_metal.odb"
gds = "build/dcu/9_eco_metal.gds"

[frozen]
start = "build/dcu/8_final.odb"
keep = ["base_layers", "pins", "outline", "logic"]
# A fix should change M1 to M4 and the cuts V1 to V3 only. The stage's router
# places no new cut from V4 up (blocked), but in one congested spot it took three
# of the base's VIA45 off held nets, so V4 and M5 are the fall-back and V5 and
# every layer above it are held.
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "metal-only ECO with spare cells on the signed-off base, edit list in eco/edits.tsv"
