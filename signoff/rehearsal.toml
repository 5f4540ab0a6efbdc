# Rehearsal of a metal-only change (eco/rehearsal.tcl) on the final layout
# of the base build. The RTL is unchanged, so synthesis stays the base's
# netlist.
include = ["signoff/tdu.limits.toml", "signoff/tdu_power.toml", "signoff/tdu_modes.toml"]
design = "design.json"
patience = 4

# the base's build and the change's folder: -D base=FOLDER -D build=FOLDER
[vars]
base = "build/flow"
build = "build/metal/rehearsal"

[files]
synth = "$base/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# Only the changed nets' wires may differ from the base's final layout.
[frozen]
start = "$base/6_final.odb"
keep = ["base_layers", "pins", "outline", "clock_tree"]

# the change moves pins on nine nets: the register's output, two new nets,
# the flip-flop's output, three tie nets of the spares, the scan enable
# that leaves the clock gate and the tie that takes it
[[goal]]
figure = "nets_rerouted"
max = 9
