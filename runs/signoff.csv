name,figure,value
inr_slice,bench_flits_per_cycle,0.999
inr_slice,cell_area_um2,14750.1
inr_slice,core_area_um2,34192.8
inr_slice,die_area_um2,35851.6
inr_slice,excepted_endpoints,12
inr_slice,exceptions,6
inr_slice,hold_slack_ns,0.008317
inr_slice,max_delays_ns,1.28
inr_slice,period_ns,0.64
inr_slice,power_mw,138.863
inr_slice,setup_slack_ns,0.016273
inr_slice,synth_cells,82464
inr_slice,timed_endpoints,99711
inr_slice,wire_length_um,831601
