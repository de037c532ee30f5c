run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,synth_cells,placed_instances,util_pct,slvt_pct,commit
trial,prach_slice,place,42.1,0,-0.1,n/a,n/a,3434.8,21433,24765,49.3,0,05e65b7
trial,prach_combiner,place,39.2,0,4.4,n/a,n/a,4883.1,27767,31895,53.8,0,05e65b7
trial,prach_top,place,33.2,0,16.1,n/a,n/a,2528.6,10850,23173,78.4,0,05e65b7
partition_outlines,prach_combiner,grt,22.7,0,13.1,0,n/a,5179.3,27767,35803,55.53,0,bbbf7cd
partition_outlines,prach_slice,grt,27.4,0,20.0,0,n/a,3548.5,21433,26083,50.06,0,bbbf7cd
partition_outlines,prach_combiner,final,21.5,0,10.8,0,0,5128.1,27767,35290,51.11,0,bbbf7cd
partition_outlines,prach_slice,final,37.1,0,11.7,0,0,3519.7,21433,25763,48.88,0,bbbf7cd
top_channels,prach_slice,final,26.9,0,1.8,0,0,3545.7,21427,25707,49.06,0,bbbf7cd
top_channels,prach_combiner,final,11.8,0,7.1,0,0,5145.8,27761,35451,51.21,0,bbbf7cd
top_channels,prach_top,grt,failed,n/a,n/a,68329,n/a,n/a,10850,n/a,n/a,0,bbbf7cd
top_channels,prach_top,grt,-119.7,-32777,8.7,3417,n/a,2708.3,10850,27065,78.78,0,bbbf7cd
top_channels,prach_top,grt,-73.4,-967.1,13.4,3904,n/a,2640.2,10850,25483,78.72,0,bbbf7cd
top_channels,prach_top,final,0.8,0,2.1,1614,0,2656.6,10850,25599,78.73,0,bbbf7cd
partition_signoff,prach_slice,signoff,42.6,0,9.6,0,0,3467.8,21427,23977,48.88,0,bbbf7cd
partition_signoff,prach_slice,signoff,27.2,0,2.3,0,0,3493.8,21427,23921,49.06,0,bbbf7cd
partition_signoff,prach_combiner,signoff,15.8,0,7.7,0,0,5065.7,27761,32697,51.21,0,bbbf7cd
top_channels,prach_top,final,30.6,0,13.7,584,0,2587.1,10845,24681,78.67,0,bbbf7cd
top_channels,prach_top,signoff,62.2,0,10.3,584,24090,2371.6,10845,n/a,78.67,0,bbbf7cd
top_channels,prach_top,final,22.0,0,11.8,970,0,2579.2,10845,25387,78.66,0,bbbf7cd
top_channels,prach_top,signoff,54.1,0,12.4,970,0,2364.0,10845,17992,78.66,0,7e03043
top_congestion,prach_top,grt,26.5,0,11.8,388,n/a,2410.0,10845,23238,78.49,0,72dd6aa
top_congestion,prach_top,grt,62.7,0,12.8,918,n/a,2501.5,10845,24138,78.58,0,72dd6aa
top_congestion,prach_top,grt,44.4,0,11.9,958,n/a,n/a,10845,n/a,n/a,0,72dd6aa
top_congestion,prach_top,grt,-3.1,-3.1,12.8,2233,n/a,n/a,10845,n/a,n/a,0,72dd6aa
top_congestion,prach_top,grt,-247.5,-9923.8,13.0,0,n/a,n/a,10845,n/a,n/a,0,72dd6aa
top_congestion,prach_top,grt,45.5,0,10.9,1,n/a,n/a,10845,n/a,n/a,0,72dd6aa
top_congestion,prach_top,final,29.1,0,9.2,1,158,2593.3,10845,25316,78.67,0,72dd6aa
top_congestion,prach_top,final,24.3,0,9.9,16,0,2690.3,10845,26381,78.77,0,2ff9ac5
base_signoff,prach_slice,signoff,38.8,0,3.7,0,0,3496.0,21427,24002,49.08,0,e01c025
base_signoff,prach_combiner,signoff,15.8,0,7.7,0,0,5065.7,27761,32697,51.21,0,e01c025
base_signoff,prach_top,signoff,39.3,0,11.0,16,0,2474.9,10845,18986,78.77,0,2ff9ac5
eco_start,prach_slice,signoff-940,12.4,0,3.7,0,0,3496.0,21427,24002,49.08,0,4ae61a8
eco_start,prach_combiner,signoff-940,-3.1,-3.2,7.7,0,0,5065.7,27761,32697,51.21,0,4ae61a8
eco_start,prach_top,signoff-940,15.3,0,11.0,16,0,2474.9,10845,18986,78.77,0,4ae61a8
eco_round1,prach_combiner,signoff-940,11.2,0,7.7,0,0,n/a,27761,n/a,51.21,0.00,4ae61a8
eco_round2,prach_combiner,signoff-940,38.2,0,2.1,0,0,n/a,27761,n/a,51.21,2.48,4ae61a8
signoff_940,prach_slice,signoff,12.4,0,3.7,0,0,3496.0,21427,24002,49.08,0,db3a03a
signoff_940,prach_combiner,signoff,38.2,0,2.1,0,0,5065.8,27761,32699,51.21,2.48,db3a03a
base_signoff,prach_top,signoff,39.3,0,11.0,16,0,2474.9,10845,18986,78.77,0,93f1e56
signoff_940,prach_top,signoff,15.3,0,11.0,16,0,2474.9,10845,18986,78.77,0,db3a03a
signoff_940,prach_top,signoff,15.3,0,11.0,16,0,2474.9,10845,18986,78.77,0,2318105
eco_round1,prach_combiner,signoff-940,11.2,0,7.7,0,0,5065.7,27761,32697,51.21,0.00,0e7255c
release,prach_slice,signoff,38.8,0,3.7,0,0,3496.0,21427,24002,49.08,0,dc67323
release,prach_combiner,signoff,15.8,0,7.7,0,0,5065.7,27761,32697,51.21,0,dc67323
release,prach_top,signoff,39.3,0,11.0,16,0,2474.9,10845,18986,78.77,0,dc67323
release_940,prach_slice,signoff,12.4,0,3.7,0,0,3496.0,21427,24002,49.08,0,dc67323
release_940,prach_combiner,signoff,38.2,0,2.1,0,0,5065.8,27761,32699,51.21,2.48,dc67323
release_940,prach_top,signoff,15.3,0,11.0,16,0,2474.9,10845,18986,78.77,0,dc67323
trial_padding,prach_top,grt,n/a,n/a,n/a,301,n/a,n/a,10845,n/a,n/a,0,9bf58fe
release11,prach_slice,signoff,38.8,0,3.7,0,0,3496.0,21427,24002,49.08,0,dc9e667
release11,prach_combiner,signoff,15.8,0,7.7,0,0,5065.7,27761,32697,51.21,0,dc9e667
release11,prach_top,signoff,39.3,0,11.0,16,0,2474.9,10845,18986,78.77,0,dc9e667
release11_940,prach_slice,signoff,12.4,0,3.7,0,0,3496.0,21427,24002,49.08,0,dc9e667
release11_940,prach_combiner,signoff,3.9,0,7.7,0,0,5065.7,27761,32697,51.21,0,dc9e667
release11_940,prach_top,signoff,15.3,0,11.0,16,0,2474.9,10845,18986,78.77,0,dc9e667
masters_rerun,prach_combiner,eco-round,5.1,0,7.7,n/a,0,n/a,n/a,n/a,n/a,0,4da7ba6
masters_rerun,prach_top,eco-round,15.3,0,11.0,n/a,0,n/a,n/a,n/a,n/a,0,4da7ba6
release12,prach_slice,signoff,38.8,0,3.7,0,0,3496.0,21427,24002,49.08,0,d55c6df
release12,prach_combiner,signoff,15.8,0,7.7,0,0,5065.7,27761,32697,51.21,0,d55c6df
release12,prach_top,signoff,37.8,0,11.0,16,0,2476.6,10842,19005,78.77,0,d55c6df
release12_940,prach_slice,signoff,12.4,0,3.7,0,0,3496.0,21427,24002,49.08,0,d55c6df
release12_940,prach_combiner,signoff,3.9,0,7.7,0,0,5065.7,27761,32697,51.21,0,d55c6df
release12_940,prach_top,signoff,13.8,0,11.0,16,0,2476.6,10842,19005,78.77,0,d55c6df
release20,prach_slice,signoff,38.2,0,2.4,0,0,3584.4,21427,24931,49.69,0,4829b80
release20,prach_combiner,signoff,23.5,0,8.0,0,0,5166.1,27761,33681,51.76,0,4829b80
release20,prach_top,signoff,14.5,0,8.1,6,0,2415.2,10842,18008,78.71,0,4829b80
release20_940,prach_slice,signoff,3.2,0,2.4,0,0,3584.4,21427,24931,49.69,0,4829b80
release20_940,prach_combiner,signoff,4.7,0,8.0,0,0,5166.1,27761,33681,51.76,0,4829b80
release20_940,prach_top,signoff,3.6,0,8.1,6,0,2415.2,10842,18008,78.71,0,4829b80
release20b,prach_slice,signoff,38.2,0,2.4,0,0,3584.4,21427,24931,49.69,0,fb8e6c8
release20b,prach_combiner,signoff,23.5,0,8.0,0,0,5166.1,27761,33681,51.76,0,fb8e6c8
release20b,prach_top,signoff,14.5,0,8.1,6,0,2415.2,10842,18008,78.71,0,fb8e6c8
release20b_940,prach_slice,signoff,3.2,0,2.4,0,0,3584.4,21427,24931,49.69,0,fb8e6c8
release20b_940,prach_combiner,signoff,4.7,0,8.0,0,0,5166.1,27761,33681,51.76,0,fb8e6c8
release20b_940,prach_top,signoff,17.4,0,8.1,6,0,2415.2,10842,18008,78.71,0,fb8e6c8
release30e,prach_slice,signoff,38.1,0,12.3,0,0,3553.5,21513,25246,49.48,0,07e8a38
release30e,prach_combiner,signoff,24.3,0,3.4,0,0,5171.5,27476,34021,51.79,0,07e8a38
release30e,prach_top,signoff,72.4,0,6.5,4,0,2539.1,10892,19354,78.83,0,07e8a38
release30e_940,prach_slice,signoff,21.9,0,12.3,0,0,3553.5,21513,25246,49.48,1.58,07e8a38
release30e_940,prach_combiner,signoff,20.5,0,3.5,0,0,5171.5,27476,34021,51.79,0.55,07e8a38
release30e_940,prach_top,signoff,48.4,0,6.5,4,0,2539.1,10892,19354,78.83,0,07e8a38
release40c,prach_slice,signoff,38.1,0,12.3,0,0,3553.5,21513,25246,49.48,0,8b8a81a
release40c,prach_combiner,signoff,19.8,0,7.3,0,0,5183.5,27817,34220,51.85,0,8b8a81a
release40c,prach_top,signoff,47.9,0,13.0,1219,0,2753.7,11148,21902,79.04,0,8b8a81a
release40c_940,prach_slice,signoff,21.9,0,12.3,0,0,3553.5,21513,25246,49.48,1.58,8b8a81a
release40c_940,prach_combiner,signoff,15.6,0,6.8,0,0,5183.5,27817,34220,51.85,0.66,8b8a81a
release40c_940,prach_top,signoff,27.9,0,13.0,1219,0,2753.7,11148,21902,79.04,0,8b8a81a
release40d,prach_slice,signoff,38.1,0,12.3,0,0,3553.5,21513,25246,49.48,0,a6ac8fc
release40d,prach_combiner,signoff,19.8,0,7.3,0,0,5183.5,27817,34220,51.85,0,a6ac8fc
release40d,prach_top,signoff,31.3,0,11.9,283,0,2558.2,11135,19246,78.85,0,a6ac8fc
release40d_940,prach_slice,signoff,21.9,0,12.3,0,0,3553.5,21513,25246,49.48,1.58,a6ac8fc
release40d_940,prach_combiner,signoff,15.6,0,6.8,0,0,5183.5,27817,34220,51.85,0.66,a6ac8fc
release40d_940,prach_top,signoff,18.1,0,11.9,283,0,2558.2,11135,19246,78.85,0,a6ac8fc
release50c,prach_slice,signoff,38.1,0,12.3,0,0,3553.5,21513,n/a,49.48,0,a0c2aea
release50c,prach_combiner,signoff,31.9,0,4.3,0,0,5155.1,27565,n/a,51.70,0,a0c2aea
release50c,prach_top,signoff,33.0,0,1.3,214,0,2576.3,11179,n/a,78.87,0,a0c2aea
release50c_940,prach_slice,signoff,21.9,0,12.3,0,0,3553.5,21513,n/a,49.48,1.6,a0c2aea
release50c_940,prach_combiner,signoff,26.1,0,4.2,0,0,5155.1,27565,n/a,51.70,0.8,a0c2aea
release50c_940,prach_top,signoff,19.0,0,1.1,214,0,2576.3,11179,n/a,78.87,0,a0c2aea
freeze6_T1,prach_top,grt,-133.5,-1775.9,15.3,82,n/a,2978.6,n/a,28926,79.05,0,draft
freeze6_T2,prach_top,grt,-34.2,-123.9,15.0,275,n/a,2972.0,n/a,28977,79.04,0,draft
freeze6_T3,prach_top,signoff,28.7,0,1.5,247,n/a,n/a,n/a,n/a,n/a,0,draft
freeze6_T5,prach_top,grt,3.2,0,15.0,82,n/a,n/a,n/a,n/a,n/a,0,1c9b7d8
freeze6_E1,prach_top,grt,26.8,0,12.7,64,n/a,n/a,n/a,n/a,n/a,0,draft
freeze6_E2,prach_top,grt,38.8,0,15.0,79,n/a,n/a,n/a,n/a,n/a,0,draft
freeze6_E3,prach_top,grt,-46.6,-105.9,15.1,13,n/a,n/a,n/a,n/a,n/a,0,draft
freeze6_E3e,prach_top,signoff,26.8,0,13.0,2,0,n/a,n/a,n/a,n/a,0,97c30e2
release61,prach_slice,signoff,38.1,0,12.3,0,0,3553.5,21513,27032,49.48,0,97c30e2
release61,prach_combiner,signoff,31.9,0,4.3,0,0,5155.1,27565,36500,51.70,0,97c30e2
release61,prach_top,signoff,26.8,0,13.0,2,0,2779.1,11214,29307,79.07,0,97c30e2
release61_940,prach_slice,signoff,21.9,0,12.3,0,0,3553.5,21513,27032,49.48,1.6,97c30e2
release61_940,prach_combiner,signoff,26.1,0,4.2,0,0,5155.1,27565,36500,51.70,0.8,97c30e2
release61_940,prach_top,signoff,18.3,0,13.0,2,0,2779.1,11214,29307,79.07,0,97c30e2
release62,prach_slice,signoff,38.1,0,12.3,0,0,3553.5,21513,27032,49.48,0,75bdd82
release62,prach_combiner,signoff,31.9,0,4.3,0,0,5155.1,27565,36500,51.70,0,75bdd82
release62,prach_top,signoff,26.8,0,13.0,2,0,2779.1,11214,29307,79.07,0,75bdd82
release62_940,prach_slice,signoff,21.9,0,12.3,0,0,3553.5,21513,27032,49.48,1.6,75bdd82
release62_940,prach_combiner,signoff,26.1,0,4.2,0,0,5155.1,27565,36500,51.70,0.8,75bdd82
release62_940,prach_top,signoff,18.3,0,13.0,2,0,2779.1,11214,29307,79.07,0,75bdd82
