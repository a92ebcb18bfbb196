include = ["signoff/saltpan_ltj.limits.toml", "signoff/saltpan_ltj.common.toml"]
design = "designs/saltpan_ltj_eco.json"
patience = 4

# The ECO named eco (make eco-drill), from the released final database
[vars]
eco = "drill"
start = "build/saltpan_ltj/final.odb"

[files]
synth = "build/eco/$eco/saltpan_ltj/synth.v"
odb = "build/eco/$eco/saltpan_ltj/final.odb"
gds = "build/eco/$eco/saltpan_ltj/final.gds"

# The partition after its own ECO, with the views written from it
[[macro]]
name = "ltj_engine"
lef = "build/eco/$eco/saltpan_ltj/engine/ltj_engine.lef"
gds = "build/eco/$eco/ltj_engine/final.gds"
lib = { slow = "build/eco/$eco/saltpan_ltj/engine/ltj_engine_slow.lib", typical = "build/eco/$eco/saltpan_ltj/engine/ltj_engine_typical.lib", fast = "build/eco/$eco/saltpan_ltj/engine/ltj_engine_fast.lib" }
report = "build/signoff/ltj_engine_eco/report.json"

# layers names the layers held as released. The ECO routes on M2 to M5 only
# and reaches pins on M1, so the H-tree on M6 and M7 and the mesh above stay.
[frozen]
start = "$start"
keep = ["base_layers", "pins", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only ECO: spare cells and kept tie pairs are rewired below M6, and every cell, pin and the outline stay as released"
