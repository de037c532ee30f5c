include = ["signoff/prach_combiner.limits.toml", "signoff/prach_combiner.design.toml"]
# The idle run times power alone, so no frozen table is read
design = "build/power/designs/prach_combiner-940-idle.json"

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

# IDLE WINDOW
# The idle bench prints its window once the configuration is committed and the core has settled
[power]
workload = "test=idle"
from_ns = "idle_from_ns"
to_ns = "idle_to_ns"
