include = ["signoff/tessellator_1g2.limits.toml", "signoff/tessellator.common.toml"]
design = "design_1g2.json"
patience = 4

# Power on the sustained workload at 1.2 GHz: release 2.0 scaled to the clock comes to about 31 mW
[[goal]]
figure = "power_mw"
max = 32.0

# Modes at 1.2 GHz: the SDC takes core_clk's func period from CORE_PERIOD_PS
[[mode]]
name = "func"
sdc = ["constraints/tessellator.sdc"]
vars = { CORE_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/tessellator.sdc"]
vars = { CORE_PERIOD_PS = "833" }

# Layout database: the same one as the configuration tessellator signs off at 1.06 GHz
# CI gives the placed database with -D odb=..., so that the outline goal is judged before routing.
[vars]
odb = "build/tessellator/6_final.odb"

[files]
synth = "build/tessellator/1_synth.v"
odb = "$odb"
gds = "build/tessellator/6_final.gds"

# Hand-off views of the 1.2 GHz grade and the abstract that both grades share
# 'make views' copies them from 'make handoff' into views/, where each names its generator.
[[rebuilt]]
committed = "views/tessellator.lef"
built = "build/tessellator/handoff/tessellator.lef"

[[rebuilt]]
committed = "views/tessellator_1g2_slow.lib"
built = "build/tessellator/handoff/tessellator_1g2_slow.lib"

[[rebuilt]]
committed = "views/tessellator_1g2_fast.lib"
built = "build/tessellator/handoff/tessellator_1g2_fast.lib"

[[rebuilt]]
committed = "views/tessellator_1g2_func.sdc"
built = "build/tessellator/handoff/tessellator_1g2_func.sdc"

[[rebuilt]]
committed = "views/tessellator_1g2_shift.sdc"
built = "build/tessellator/handoff/tessellator_1g2_shift.sdc"
