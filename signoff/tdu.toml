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

# resets falling at every depth of the pipeline behind a line start, a
# frame start and a packet, each held for the minimum length
[[extra_bench]]
top = "tdu_reset_sweep_tb"
files = ["tests/reset_sweep_tb.sv"]
plusargs = ["+seed=1"]
