name,figure,value
prach_combiner,bench_occasion_cycles,336958
prach_combiner,bench_pass_overhead_cycles,8
prach_combiner,bench_stream_cycles,81320
prach_combiner,cell_area_um2,5065.68
prach_combiner,core_area_um2,18276.9
prach_combiner,die_area_um2,18604.1
prach_combiner,excepted_endpoints,8
prach_combiner,exceptions,3
prach_combiner,hold_slack_ns,0.007663
prach_combiner,period_ns,0.98
prach_combiner,power_mw,22.5844
prach_combiner,setup_slack_ns,0.015792
prach_combiner,synth_cells,27761
prach_combiner,timed_endpoints,26974
prach_combiner,wire_length_um,206683
prach_slice,bench_occasion_cycles,336958
prach_slice,bench_pass_overhead_cycles,8
prach_slice,bench_stream_cycles,81320
prach_slice,cell_area_um2,3493.78
prach_slice,core_area_um2,14423.9
prach_slice,die_area_um2,14712.2
prach_slice,excepted_endpoints,8
prach_slice,exceptions,3
prach_slice,hold_slack_ns,0.002347
prach_slice,period_ns,0.98
prach_slice,power_mw,31.9213
prach_slice,setup_slack_ns,0.02721
prach_slice,synth_cells,21427
prach_slice,timed_endpoints,12912
prach_slice,wire_length_um,158514
