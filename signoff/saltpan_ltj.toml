include = ["signoff/saltpan_ltj.limits.toml", "signoff/saltpan_ltj.common.toml"]
design = "designs/saltpan_ltj.json"
patience = 4

[files]
synth = "build/saltpan_ltj/results/1_synth.v"
odb = "build/saltpan_ltj/final.odb"
gds = "build/saltpan_ltj/final.gds"

[[macro]]
name = "ltj_engine"
lef = "build/saltpan_ltj/engine/ltj_engine.lef"
gds = "build/ltj_engine/final.gds"
lib = { slow = "build/saltpan_ltj/engine/ltj_engine_slow.lib", typical = "build/saltpan_ltj/engine/ltj_engine_typical.lib", fast = "build/saltpan_ltj/engine/ltj_engine_fast.lib" }
