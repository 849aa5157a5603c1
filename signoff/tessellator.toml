include = ["signoff/tessellator.limits.toml", "signoff/tessellator.common.toml"]
design = "design.json"
patience = 4

# Power on the sustained workload, 5% below release 1.4's 32.0 mW
[[goal]]
figure = "power_mw"
max = 30.4

# Modes at 1.06 GHz: the SDC takes core_clk's func period from CORE_PERIOD_PS
[[mode]]
name = "func"
sdc = ["constraints/tessellator.sdc"]
vars = { CORE_PERIOD_PS = "943" }

[[mode]]
name = "shift"
sdc = ["constraints/tessellator.sdc"]
vars = { CORE_PERIOD_PS = "943" }

# Layout database
# CI gives the placed database with -D odb=..., so that the outline goal is judged before routing.
[vars]
odb = "build/tessellator/6_final.odb"

[files]
synth = "build/tessellator/1_synth.v"
odb = "$odb"
gds = "build/tessellator/6_final.gds"

# Hand-off views of the 1.06 GHz grade and the abstract that both grades share
# 'make views' copies them from 'make handoff' into views/, where each names its generator.
[[rebuilt]]
committed = "views/tessellator.lef"
built = "build/tessellator/handoff/tessellator.lef"

[[rebuilt]]
committed = "views/tessellator_slow.lib"
built = "build/tessellator/handoff/tessellator_slow.lib"

[[rebuilt]]
committed = "views/tessellator_fast.lib"
built = "build/tessellator/handoff/tessellator_fast.lib"

[[rebuilt]]
committed = "views/tessellator_func.sdc"
built = "build/tessellator/handoff/tessellator_func.sdc"

[[rebuilt]]
committed = "views/tessellator_shift.sdc"
built = "build/tessellator/handoff/tessellator_shift.sdc"
