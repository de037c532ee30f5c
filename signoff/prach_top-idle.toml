include = ["signoff/prach_top.limits.toml", "signoff/prach_top.design.toml"]
design = "build/power/designs/prach_top-idle.json"

[vars]
idle = "build/signoff-idle"
layout = "build/flow/prach_top/results/asap7/prach_top/base"

[files]
synth = "build/flow/prach_top/synth/prach_top.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prach_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prach_top.sdc"]

# HARDENED PARTITIONS
# Their abstracts as the top's layout read them, and their timing views from sign-off's parasitics
# The reports named here are the partitions' idle runs. Sign-off counts a partition at its run's power
# only when that run passed whole, which an idle run of the power check alone never does, so the idle
# figure holds the top's own cells and the breakdown adds each partition's idle run.
[[macro]]
name = "prach_slice"
lef = "build/flow/prach_slice/views/prach_slice.lef"
report = "$idle/prach_slice-idle/report.json"
gds = "build/flow/prach_slice/results/asap7/prach_slice/base/6_final.gds"
lib = { slow = "build/flow/prach_slice/views-980/prach_slice_slow.lib", typical = "build/flow/prach_slice/views-980/prach_slice_typical.lib", fast = "build/flow/prach_slice/views-980/prach_slice_fast.lib" }

[[macro]]
name = "prach_combiner"
lef = "build/flow/prach_combiner/views/prach_combiner.lef"
report = "$idle/prach_combiner-idle/report.json"
gds = "build/flow/prach_combiner/results/asap7/prach_combiner/base/6_final.gds"
lib = { slow = "build/flow/prach_combiner/views-980/prach_combiner_slow.lib", typical = "build/flow/prach_combiner/views-980/prach_combiner_typical.lib", fast = "build/flow/prach_combiner/views-980/prach_combiner_fast.lib" }

# IDLE WINDOW
# The idle bench prints its window once the configuration is committed and the core has settled
[power]
workload = "test=idle"
from_ns = "idle_from_ns"
to_ns = "idle_to_ns"
