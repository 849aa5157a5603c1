include = ["signoff/tessellator.limits.toml", "signoff/tessellator.common.toml"]
design = "build/tessellator_eco2/src/design.json"
patience = 4

# ECO 2 database
# 'make eco2' patches a copy of the RTL and bench with ECO 1's patches and then ECO 2's into
# build/tessellator_eco2/src, and rewires release 1.3's routed database there with placed spare cells.
# files.synth is the doubly patched RTL synthesized again.
[vars]
odb = "build/tessellator_eco2/6_final.odb"

[files]
synth = "build/tessellator_eco2/1_synth.v"
odb = "$odb"
gds = "build/tessellator_eco2/6_final.gds"

# Frozen against release 1.3's routed database
# The change uses two placed spare cells and adds, moves or removes none, so the base layers stay as they were.
[frozen]
start = "build/tessellator_eco1/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]

# ECO targets: no cell added, moved or removed, and only the nets whose pins change are routed again
# (derived in the record of release 1.4: four nets at each of the two ports)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 8

# Hand-off views of release 1.4
[[rebuilt]]
committed = "views/eco2/*.lef"
built = "build/tessellator_eco2/handoff/*.lef"

[[rebuilt]]
committed = "views/eco2/*.lib"
built = "build/tessellator_eco2/handoff/*.lib"

[[rebuilt]]
committed = "views/eco2/*.sdc"
built = "build/tessellator_eco2/handoff/*.sdc"
