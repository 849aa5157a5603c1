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

# Hand-off views
# 'make views' copies them from 'make handoff' into views/, where each names its generator.
[[rebuilt]]
committed = "views/*.lef"
built = "build/tessellator/handoff/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/tessellator/handoff/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/tessellator/handoff/*.sdc"
