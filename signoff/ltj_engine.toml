include = ["signoff/ltj_engine.limits.toml", "signoff/ltj_engine.common.toml"]
design = "designs/ltj_engine.json"

[files]
synth = "build/ltj_engine/synth.v"
odb = "build/ltj_engine/final.odb"
gds = "build/ltj_engine/final.gds"
