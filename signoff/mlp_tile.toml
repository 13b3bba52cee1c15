include = ["signoff/mlp_tile.limits.toml", "signoff/bumps.toml", "signoff/mlp_tile.shared.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"
