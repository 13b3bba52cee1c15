# Leakage ECO of requirement 9: the closed tile with cells swapped in place to slower Vt flavours

include = ["signoff/mlp_tile.limits.toml", "signoff/bumps.toml", "signoff/mlp_tile.shared.toml"]
design = "design.json"

[vars]
flow_build = "build/flow"
leakage_build = "build/leakage"

[files]
synth = "$flow_build/1_synth.v"
odb = "$leakage_build/leakage.odb"
gds = "$leakage_build/leakage.gds"

# A swap between Vt twins of one footprint moves no cell and touches no wire, pin or via, so every
# routing and cut layer is held too. The cells' implant layers change, so base_layers is not held.
[frozen]
start = "$flow_build/final.odb"
keep = ["ports", "logic", "placement", "clock_tree", "pins", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
