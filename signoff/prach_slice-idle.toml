include = ["signoff/prach_slice.limits.toml", "signoff/prach_slice.design.toml"]
design = "build/power/designs/prach_slice-idle.json"

[files]
synth = "build/flow/prach_slice/synth/prach_slice.v"
def = "build/flow/prach_slice/results/asap7/prach_slice/base/6_final.def"
gds = "build/flow/prach_slice/results/asap7/prach_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prach_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prach_slice.sdc"]

# IDLE WINDOW
# The idle bench prints its window once the configuration is committed and the core has settled
[power]
workload = "test=idle"
from_ns = "idle_from_ns"
to_ns = "idle_to_ns"
