include = ["signoff/prach_top.limits.toml", "signoff/prach_top.design.toml"]
# The idle run times power alone, so no frozen table is read
design = "build/power/designs/prach_top-940-idle.json"

# The ECO's folder of this level, and the layout that it signs off
[vars]
idle = "build/signoff-idle"
eco = "build/eco/prach_top"
layout = "build/eco/prach_top/final"

# The revision's own target: the included limit holds the clock to the base's 0.98 ns, so this goal holds
# the revision to 940 ps (the customer's requirements, targets: main clock)
[[goal]]
figure = "period_ns"
max = 0.94

[files]
synth = "build/flow/prach_top/synth/prach_top.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prach_top.sdc"]
vars = { CLK_PERIOD_PS = "940" }

[[mode]]
name = "shift"
sdc = ["constraints/prach_top.sdc"]

# HARDENED PARTITIONS
# Their last ECO rounds, by the views written from those layouts at 940 ps, judged by the partitions' own
# 940 ps runs as make keeps their reports
# The reports named here are the partitions' idle runs. Sign-off counts a partition at its run's power
# only when that run passed whole, which an idle run of the power check alone never does, so the idle
# figure holds the top's own cells and the breakdown adds each partition's idle run.
[[macro]]
name = "prach_slice"
lef = "build/flow/prach_slice/views-940/prach_slice.lef"
report = "$idle/prach_slice-940-idle/report.json"
gds = "build/eco/prach_slice/final/6_final.gds"
lib = { slow = "build/flow/prach_slice/views-940/prach_slice_slow.lib", typical = "build/flow/prach_slice/views-940/prach_slice_typical.lib", fast = "build/flow/prach_slice/views-940/prach_slice_fast.lib" }

[[macro]]
name = "prach_combiner"
lef = "build/flow/prach_combiner/views-940/prach_combiner.lef"
report = "$idle/prach_combiner-940-idle/report.json"
gds = "build/eco/prach_combiner/final/6_final.gds"
lib = { slow = "build/flow/prach_combiner/views-940/prach_combiner_slow.lib", typical = "build/flow/prach_combiner/views-940/prach_combiner_typical.lib", fast = "build/flow/prach_combiner/views-940/prach_combiner_fast.lib" }

# IDLE WINDOW
# The idle bench prints its window once the configuration is committed and the core has settled
[power]
workload = "test=idle"
from_ns = "idle_from_ns"
to_ns = "idle_to_ns"
