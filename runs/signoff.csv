name,figure,value
inr_slice,bench_flits_per_cycle,0.999
inr_slice,cell_area_um2,14617
inr_slice,core_area_um2,33740.7
inr_slice,die_area_um2,35386.2
inr_slice,excepted_endpoints,12
inr_slice,exceptions,6
inr_slice,hold_slack_ns,0.008527
inr_slice,max_delays_ns,1.28
inr_slice,period_ns,0.64
inr_slice,power_mw,137.859
inr_slice,setup_slack_ns,0.016276
inr_slice,synth_cells,81894
inr_slice,timed_endpoints,99156
inr_slice,wire_length_um,846475
