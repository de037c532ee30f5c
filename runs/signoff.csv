name,figure,value
prach_combiner,bench_occasion_cycles,336959
prach_combiner,bench_pass_overhead_cycles,8
prach_combiner,bench_stream_cycles,81320
prach_combiner,cell_area_um2,5155.09
prach_combiner,core_area_um2,18276.9
prach_combiner,die_area_um2,18604.1
prach_combiner,excepted_endpoints,8
prach_combiner,exceptions,3
prach_combiner,hold_slack_ns,0.004252
prach_combiner,period_ns,0.98
prach_combiner,power_mw,19.4086
prach_combiner,setup_slack_ns,0.031884
prach_combiner,synth_cells,27565
prach_combiner,timed_endpoints,27090
prach_combiner,wire_length_um,209627
prach_combiner-940,bench_occasion_cycles,336963
prach_combiner-940,bench_pass_overhead_cycles,8
prach_combiner-940,bench_stream_cycles,81320
prach_combiner-940,cell_area_um2,5155.09
prach_combiner-940,core_area_um2,18276.9
prach_combiner-940,die_area_um2,18604.1
prach_combiner-940,excepted_endpoints,8
prach_combiner-940,exceptions,3
prach_combiner-940,hold_slack_ns,0.004246
prach_combiner-940,period_ns,0.94
prach_combiner-940,power_mw,19.7008
prach_combiner-940,setup_slack_ns,0.026094
prach_combiner-940,synth_cells,27565
prach_combiner-940,timed_endpoints,27090
prach_combiner-940,wire_length_um,209630
prach_slice,bench_occasion_cycles,336959
prach_slice,bench_pass_overhead_cycles,8
prach_slice,bench_stream_cycles,81320
prach_slice,cell_area_um2,3553.5
prach_slice,core_area_um2,14423.9
prach_slice,die_area_um2,14712.2
prach_slice,excepted_endpoints,8
prach_slice,exceptions,3
prach_slice,hold_slack_ns,0.012255
prach_slice,period_ns,0.98
prach_slice,power_mw,30.4345
prach_slice,setup_slack_ns,0.038107
prach_slice,synth_cells,21513
prach_slice,timed_endpoints,13060
prach_slice,wire_length_um,162954
prach_slice-940,bench_occasion_cycles,336963
prach_slice-940,bench_pass_overhead_cycles,8
prach_slice-940,bench_stream_cycles,81320
prach_slice-940,cell_area_um2,3553.5
prach_slice-940,core_area_um2,14423.9
prach_slice-940,die_area_um2,14712.2
prach_slice-940,excepted_endpoints,8
prach_slice-940,exceptions,3
prach_slice-940,hold_slack_ns,0.012257
prach_slice-940,period_ns,0.94
prach_slice-940,power_mw,31.3042
prach_slice-940,setup_slack_ns,0.021861
prach_slice-940,synth_cells,21513
prach_slice-940,timed_endpoints,13060
prach_slice-940,wire_length_um,162953
prach_top,bench_occasion_cycles,336959
prach_top,bench_pass_overhead_cycles,8
prach_top,bench_stream_cycles,81320
prach_top,cell_area_um2,2779.05
prach_top,core_area_um2,101748
prach_top,die_area_um2,102765
prach_top,excepted_endpoints,2760
prach_top,exceptions,11
prach_top,hold_slack_ns,0.013017
prach_top,max_delays_ns,14.823
prach_top,period_ns,0.98
prach_top,power_mw,148.886
prach_top,setup_slack_ns,0.026827
prach_top,synth_cells,11214
prach_top,timed_endpoints,13469
prach_top,wire_length_um,301863
prach_top-940,bench_occasion_cycles,336963
prach_top-940,bench_pass_overhead_cycles,8
prach_top-940,bench_stream_cycles,81320
prach_top-940,cell_area_um2,2779.05
prach_top-940,core_area_um2,101748
prach_top-940,die_area_um2,102765
prach_top-940,excepted_endpoints,2760
prach_top-940,exceptions,11
prach_top-940,hold_slack_ns,0.013017
prach_top-940,max_delays_ns,14.769
prach_top-940,period_ns,0.94
prach_top-940,power_mw,152.976
prach_top-940,setup_slack_ns,0.018309
prach_top-940,synth_cells,11214
prach_top-940,timed_endpoints,13469
prach_top-940,wire_length_um,301862
