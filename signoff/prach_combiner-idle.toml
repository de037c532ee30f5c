include = ["signoff/prach_combiner.limits.toml", "signoff/prach_combiner.design.toml"]
design = "build/power/designs/prach_combiner-idle.json"

[files]
synth = "build/flow/prach_combiner/synth/prach_combiner.v"
def = "build/flow/prach_combiner/results/asap7/prach_combiner/base/6_final.def"
gds = "build/flow/prach_combiner/results/asap7/prach_combiner/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prach_combiner.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prach_combiner.sdc"]

# IDLE WINDOW
# The idle bench prints its window once the configuration is committed and the core has settled
[power]
workload = "test=idle"
from_ns = "idle_from_ns"
to_ns = "idle_to_ns"
