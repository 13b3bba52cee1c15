# Revision 2: the non-finite flags of STATUS as a functional ECO on the leakage ECO database

include = ["signoff/mlp_tile.limits.toml", "signoff/bumps.toml", "signoff/mlp_tile.shared.toml"]
design = "build/rev2/src/design.json"

[vars]
flow_build = "build/flow"
leakage_build = "build/leakage"
rev2_build = "build/rev2"

# The equivalence reference is the patched copy's RTL, synthesized with the release's settings.
[files]
synth = "$rev2_build/1_synth.v"
odb = "$rev2_build/rev2.odb"
gds = "$rev2_build/rev2.gds"

[frozen]
start = "$leakage_build/leakage.odb"
keep = ["ports", "pins", "outline", "placement"]

# The new cells replace filler and decap cells, which the frozen check does not count as cells, so
# none of them is listed under except: an entry that matches no change fails the check. The stage
# lists the fillers it removed in build/rev2/rev2_fillers_removed.txt and
# rev2_repair_fillers_removed.txt.

# Bounds derived from the change in the specification (Revision 2, Frozen table)
[[goal]]
figure = "cells_added"
max = 319

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1290
