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
prach_combiner-940,bench_occasion_cycles,336962
prach_combiner-940,bench_pass_overhead_cycles,8
prach_combiner-940,bench_stream_cycles,81320
prach_combiner-940,cell_area_um2,5065.68
prach_combiner-940,core_area_um2,18276.9
prach_combiner-940,die_area_um2,18604.1
prach_combiner-940,excepted_endpoints,8
prach_combiner-940,exceptions,3
prach_combiner-940,hold_slack_ns,0.007663
prach_combiner-940,period_ns,0.94
prach_combiner-940,power_mw,23.0017
prach_combiner-940,setup_slack_ns,0.003928
prach_combiner-940,synth_cells,27761
prach_combiner-940,timed_endpoints,26974
prach_combiner-940,wire_length_um,206682
prach_slice,bench_occasion_cycles,336958
prach_slice,bench_pass_overhead_cycles,8
prach_slice,bench_stream_cycles,81320
prach_slice,cell_area_um2,3496.02
prach_slice,core_area_um2,14423.9
prach_slice,die_area_um2,14712.2
prach_slice,excepted_endpoints,8
prach_slice,exceptions,3
prach_slice,hold_slack_ns,0.003735
prach_slice,period_ns,0.98
prach_slice,power_mw,31.8855
prach_slice,setup_slack_ns,0.038752
prach_slice,synth_cells,21427
prach_slice,timed_endpoints,12912
prach_slice,wire_length_um,159506
prach_slice-940,bench_occasion_cycles,336962
prach_slice-940,bench_pass_overhead_cycles,8
prach_slice-940,bench_stream_cycles,81320
prach_slice-940,cell_area_um2,3496.02
prach_slice-940,core_area_um2,14423.9
prach_slice-940,die_area_um2,14712.2
prach_slice-940,excepted_endpoints,8
prach_slice-940,exceptions,3
prach_slice-940,hold_slack_ns,0.003735
prach_slice-940,period_ns,0.94
prach_slice-940,power_mw,32.7665
prach_slice-940,setup_slack_ns,0.012435
prach_slice-940,synth_cells,21427
prach_slice-940,timed_endpoints,12912
prach_slice-940,wire_length_um,159506
prach_top,bench_occasion_cycles,336958
prach_top,bench_pass_overhead_cycles,8
prach_top,bench_stream_cycles,81320
prach_top,cell_area_um2,2476.62
prach_top,core_area_um2,101748
prach_top,die_area_um2,102765
prach_top,excepted_endpoints,3670
prach_top,exceptions,10
prach_top,hold_slack_ns,0.011
prach_top,max_delays_ns,10.98
prach_top,period_ns,0.98
prach_top,power_mw,158.532
prach_top,setup_slack_ns,0.037795
prach_top,synth_cells,10842
prach_top,timed_endpoints,13191
prach_top,wire_length_um,312613
prach_top-940,bench_occasion_cycles,336962
prach_top-940,bench_pass_overhead_cycles,8
prach_top-940,bench_stream_cycles,81320
prach_top-940,cell_area_um2,2476.62
prach_top-940,core_area_um2,101748
prach_top-940,die_area_um2,102765
prach_top-940,excepted_endpoints,3670
prach_top-940,exceptions,10
prach_top-940,hold_slack_ns,0.011
prach_top-940,max_delays_ns,10.94
prach_top-940,period_ns,0.94
prach_top-940,power_mw,162.824
prach_top-940,setup_slack_ns,0.013795
prach_top-940,synth_cells,10842
prach_top-940,timed_endpoints,13191
prach_top-940,wire_length_um,312613
