include = ["signoff/prach_combiner.limits.toml", "signoff/prach_combiner.design.toml", "$eco/frozen.toml"]
design = "build/eco/designs/prach_combiner.json"

# The ECO's folder of this level, and the layout that it signs off
[vars]
eco = "build/eco/prach_combiner"
layout = "build/eco/prach_combiner/final"

# The revision's own target: the included limit holds the clock to the base's 0.98 ns, so this goal holds
# the revision to 940 ps (the customer's requirements, targets: main clock)
[[goal]]
figure = "period_ns"
max = 0.94

[files]
synth = "build/flow/prach_combiner/synth/prach_combiner.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prach_combiner.sdc"]
vars = { CLK_PERIOD_PS = "940" }

[[mode]]
name = "shift"
sdc = ["constraints/prach_combiner.sdc"]

# POWER
# Release 3.0 target: no partition's power rises above its release 2.0 figure (the plan, Power recovery)
[[goal]]
figure = "power_mw"
max = 23.32
