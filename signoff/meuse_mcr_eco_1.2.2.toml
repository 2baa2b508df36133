include = ["signoff/meuse_mcr.limits.toml", "signoff/meuse_mcr_common.toml"]
name = "meuse_mcr-1.2.2"
design = "build/eco_1.2.2/design.json"
patience = 6

[vars]
eco = "build/flow_1.2.2"           # -D eco=FOLDER judges a frozen copy of the ECO's outputs
start = "build/flow_1.2.1"         # release 1.2.1, which the ECO starts from

[files]
synth = "build/eco_1.2.2/synth.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# FROZEN LAYOUT
[frozen]
start = "$start/6_final.odb"
keep = ["base_layers", "pins", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "Release 1.2.2 puts one a21oi and one inverter of a spare group to use, moves two input pins and three loads, and moves revision bit 0 to its tie-high cell, by metal alone. The nine touched nets are routed up to Metal3 with every other wire held, and the nets that lost their old wiring had reached Metal5 in release 1.2.1, so the base layers stay those of release 1.2 and TopVia1 to TopMetal2 those of release 1.2.1."
