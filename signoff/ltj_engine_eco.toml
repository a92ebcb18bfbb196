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

[frozen]
start = "$start"
keep = ["base_layers", "pins", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5"]
reason = "a metal-only ECO: spare cells are rewired on the partition's signal layers, and every cell, pin and the outline stay as released"
