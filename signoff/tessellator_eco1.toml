include = ["signoff/tessellator.limits.toml", "signoff/tessellator.common.toml"]
design = "build/tessellator_eco1/src/design.json"
patience = 4

# ECO 1 database
# 'make eco1' patches a copy of the RTL and bench into build/tessellator_eco1/src and rewires release 1.2's
# routed database there. files.synth is the patched RTL synthesized again.
[vars]
odb = "build/tessellator_eco1/6_final.odb"

[files]
synth = "build/tessellator_eco1/1_synth.v"
odb = "$odb"
gds = "build/tessellator_eco1/6_final.gds"

# Frozen against release 1.2's routed database
# The change moves four counter pins from one flop's output net to another's and adds no cell, so the base
# layers stay as they were.
[frozen]
start = "build/tessellator/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]

# ECO targets: no cell added, moved or removed, and only the two nets whose pins change are routed again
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
max = 2

# Hand-off views of release 1.3
[[rebuilt]]
committed = "views/eco1/*.lef"
built = "build/tessellator_eco1/handoff/*.lef"

[[rebuilt]]
committed = "views/eco1/*.lib"
built = "build/tessellator_eco1/handoff/*.lib"

[[rebuilt]]
committed = "views/eco1/*.sdc"
built = "build/tessellator_eco1/handoff/*.sdc"
