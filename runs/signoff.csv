name,figure,value
rems_frag,bench_frag_cycles,25
rems_frag,bench_latency_cycles,9
rems_frag,cell_area_um2,6644.7
rems_frag,core_area_um2,32335.2
rems_frag,die_area_um2,33907.5
rems_frag,excepted_endpoints,2880
rems_frag,exceptions,7
rems_frag,hold_slack_ns,0.005293
rems_frag,max_delays_ns,10.889
rems_frag,period_ns,0.889
rems_frag,power_mw,146.903
rems_frag,setup_slack_ns,0.04417
rems_frag,synth_cells,31333
rems_frag,timed_endpoints,57483
rems_frag,wire_length_um,492048
