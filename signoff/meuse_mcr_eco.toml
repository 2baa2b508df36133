include = ["signoff/meuse_mcr.limits.toml", "signoff/meuse_mcr_common.toml"]
name = "meuse_mcr-1.2.1"
design = "build/eco_1.2.1/design.json"
patience = 6

[vars]
eco = "build/flow_1.2.1"           # -D eco=FOLDER judges a frozen copy of the ECO's outputs
start = "build/flow"               # release 1.2, which the ECO starts from

[files]
synth = "build/eco_1.2.1/synth.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# FROZEN LAYOUT
[frozen]
start = "$start/6_final.odb"
keep = ["base_layers", "pins", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "Release 1.2.1 moves two revision bits to the other tie cell of their pairs by metal alone. The two nets that gain a reader are routed on Metal1 and Metal2 with every other wire held, and the two that lose it lose their wires, which reached Metal3 in release 1.2, so the base layers and every mask from Via3 up stay those of release 1.2."
