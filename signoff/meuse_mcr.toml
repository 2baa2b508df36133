include = ["signoff/meuse_mcr.limits.toml", "signoff/meuse_mcr_common.toml"]
name = "meuse_mcr-1.2"
design = "design.json"
patience = 6

[vars]
flow = "build/flow"                # -D flow=FOLDER judges a frozen copy of the flow's outputs
stage = "6_final"                  # -D stage=3_place judges the placed database

[files]
synth = "$flow/synth.v"
odb = "$flow/$stage.odb"
gds = "$flow/6_final.gds"
