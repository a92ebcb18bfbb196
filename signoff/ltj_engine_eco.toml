include = ["signoff/ltj_engine.limits.toml", "signoff/ltj_engine.common.toml"]
design = "designs/ltj_engine_eco.json"

# The ECO named eco (make eco-drill), from the released final database
[vars]
eco = "drill"
start = "build/ltj_engine/final.odb"

[files]
synth = "build/eco/$eco/ltj_engine/synth.v"
odb = "build/eco/$eco/ltj_engine/final.odb"
gds = "build/eco/$eco/ltj_engine/final.gds"

# layers names the layers held as released. The ECO routes on M2 to M5 and
# reaches pins on M1, so it may change M1 to M5 and V1 to V4.
[frozen]
start = "$start"
keep = ["base_layers", "pins", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only ECO: spare cells are rewired on the partition's signal layers, and every cell, pin and the outline stay as released"
