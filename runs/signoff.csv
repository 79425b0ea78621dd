name,figure,value
lookup,bench_hit_cycles_per_instance,4
lookup,bench_hit_latency_cycles,14
lookup,bench_slice_pixels_per_cycle,16
lookup,cell_area_um2,4779.51
lookup,core_area_um2,9196.83
lookup,die_area_um2,9615.8
lookup,excepted_endpoints,0
lookup,exceptions,2
lookup,hold_slack_ns,0.003294
lookup,period_ns,1
lookup,power_mw,14.0058
lookup,setup_slack_ns,-0.058373
lookup,synth_cells,23515
lookup,timed_endpoints,20140
lookup,wire_length_um,287474
