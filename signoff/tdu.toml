include = ["signoff/tdu.limits.toml", "signoff/tdu_power.toml", "signoff/tdu_modes.toml"]
design = "design.json"

# the block is large: every tool gets four times its default time
patience = 4

# the flow's build folder, for a run on another build: -D build=FOLDER
[vars]
build = "build/flow"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"
