run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,synth_cells,placed_instances,util_pct,slvt_pct,commit
trial,prach_slice,place,42.1,0,-0.1,n/a,n/a,3434.8,21433,24765,49.3,0,05e65b7
trial,prach_combiner,place,39.2,0,4.4,n/a,n/a,4883.1,27767,31895,53.8,0,05e65b7
trial,prach_top,place,33.2,0,16.1,n/a,n/a,2528.6,10850,23173,78.4,0,05e65b7
