name,figure,value
lookup,bench_column_cycles_per_instance,4
lookup,bench_hit_cycles_per_instance,4
lookup,bench_hit_latency_cycles,14
lookup,bench_paired_cycles_per_instance,4
lookup,bench_slice_pixels_per_cycle,16
lookup,cell_area_um2,4632.12
lookup,core_area_um2,9196.83
lookup,die_area_um2,9615.8
lookup,excepted_endpoints,0
lookup,exceptions,2
lookup,hold_slack_ns,0.007526
lookup,period_ns,1
lookup,power_mw,11.1009
lookup,setup_slack_ns,0.005044
lookup,synth_cells,23515
lookup,timed_endpoints,20140
lookup,wire_length_um,254432
mbalen_rc,bench_column_cycles_per_instance,4
mbalen_rc,bench_hit_cycles_per_instance,4
mbalen_rc,bench_hit_latency_cycles,14
mbalen_rc,bench_paired_cycles_per_instance,4
mbalen_rc,bench_slice_pixels_per_cycle,16
mbalen_rc,cell_area_um2,3703.51
mbalen_rc,core_area_um2,111637
mbalen_rc,die_area_um2,113621
mbalen_rc,excepted_endpoints,468
mbalen_rc,exceptions,10
mbalen_rc,hit_rate_vs_planned,1
mbalen_rc,hold_slack_ns,0.006396
mbalen_rc,max_delays_ns,1
mbalen_rc,period_ns,1
mbalen_rc,power_mw,325.086
mbalen_rc,setup_slack_ns,0.013715
mbalen_rc,synth_cells,12180
mbalen_rc,timed_endpoints,19772
mbalen_rc,wire_length_um,495333
slice,bench_column_cycles_per_instance,4
slice,bench_hit_cycles_per_instance,4
slice,bench_hit_latency_cycles,14
slice,bench_paired_cycles_per_instance,4
slice,bench_slice_pixels_per_cycle,16
slice,cell_area_um2,4131.04
slice,core_area_um2,14452.2
slice,die_area_um2,14990.6
slice,excepted_endpoints,28
slice,exceptions,4
slice,hold_slack_ns,0.000338
slice,max_delays_ns,1
slice,period_ns,1
slice,power_mw,75.7037
slice,setup_slack_ns,0.001188
slice,synth_cells,18767
slice,timed_endpoints,20418
slice,wire_length_um,279495
