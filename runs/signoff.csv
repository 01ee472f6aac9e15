name,figure,value
rems_frag,bench_frag_cycles,25
rems_frag,bench_latency_cycles,9
rems_frag,cell_area_um2,7011.48
rems_frag,core_area_um2,33018.5
rems_frag,die_area_um2,34607.2
rems_frag,excepted_endpoints,2908
rems_frag,exceptions,7
rems_frag,hold_slack_ns,0.007934
rems_frag,max_delays_ns,10.889
rems_frag,period_ns,0.889
rems_frag,power_mw,147.128
rems_frag,setup_slack_ns,0.052755
rems_frag,synth_cells,32031
rems_frag,timed_endpoints,60619
rems_frag,wire_length_um,504765
rems_frag_eco1,bench_frag_cycles,25
rems_frag_eco1,bench_latency_cycles,9
rems_frag_eco1,bench_power_from_ns,4270
rems_frag_eco1,bench_power_to_ns,8436
rems_frag_eco1,cell_area_um2,7146.05
rems_frag_eco1,core_area_um2,33018.5
rems_frag_eco1,die_area_um2,34607.2
rems_frag_eco1,excepted_endpoints,3220
rems_frag_eco1,exceptions,7
rems_frag_eco1,hold_slack_ns,0.007043
rems_frag_eco1,max_delays_ns,10.889
rems_frag_eco1,period_ns,0.889
rems_frag_eco1,power_mw,147.441
rems_frag_eco1,setup_slack_ns,0.051655
rems_frag_eco1,synth_cells,32544
rems_frag_eco1,timed_endpoints,61385
rems_frag_eco1,wire_length_um,514550
rems_frag_eco2,bench_frag_cycles,25
rems_frag_eco2,bench_latency_cycles,9
rems_frag_eco2,bench_power_from_ns,4270
rems_frag_eco2,bench_power_to_ns,8436
rems_frag_eco2,cell_area_um2,7215.73
rems_frag_eco2,core_area_um2,33018.5
rems_frag_eco2,die_area_um2,34607.2
rems_frag_eco2,excepted_endpoints,3220
rems_frag_eco2,exceptions,7
rems_frag_eco2,hold_slack_ns,0.007056
rems_frag_eco2,max_delays_ns,10.889
rems_frag_eco2,period_ns,0.889
rems_frag_eco2,power_mw,147.442
rems_frag_eco2,setup_slack_ns,0.050751
rems_frag_eco2,synth_cells,32346
rems_frag_eco2,timed_endpoints,61385
rems_frag_eco2,wire_length_um,515618
rems_frag_fast,bench_frag_cycles,25
rems_frag_fast,bench_latency_cycles,9
rems_frag_fast,bench_power_from_ns,3603
rems_frag_fast,bench_power_to_ns,7117
rems_frag_fast,cell_area_um2,7514.56
rems_frag_fast,core_area_um2,33018.5
rems_frag_fast,die_area_um2,34607.2
rems_frag_fast,excepted_endpoints,3234
rems_frag_fast,exceptions,7
rems_frag_fast,hold_slack_ns,0.010512
rems_frag_fast,max_delays_ns,10.75
rems_frag_fast,period_ns,0.75
rems_frag_fast,power_mw,175.528
rems_frag_fast,setup_slack_ns,0.011455
rems_frag_fast,synth_cells,32385
rems_frag_fast,timed_endpoints,61392
rems_frag_fast,wire_length_um,517572
rems_frag_lp,bench_frag_cycles,25
rems_frag_lp,bench_latency_cycles,9
rems_frag_lp,bench_power_from_ns,3603
rems_frag_lp,bench_power_to_ns,7117
rems_frag_lp,cell_area_um2,7430.19
rems_frag_lp,core_area_um2,33018.5
rems_frag_lp,die_area_um2,34607.2
rems_frag_lp,excepted_endpoints,3240
rems_frag_lp,exceptions,7
rems_frag_lp,hold_slack_ns,0.010713
rems_frag_lp,max_delays_ns,10.75
rems_frag_lp,period_ns,0.75
rems_frag_lp,power_mw,145.844
rems_frag_lp,setup_slack_ns,0.017653
rems_frag_lp,synth_cells,32440
rems_frag_lp,timed_endpoints,61435
rems_frag_lp,wire_length_um,513968
rems_frag_r4_base,bench_frag_cycles,25
rems_frag_r4_base,bench_latency_cycles,9
rems_frag_r4_base,bench_power_from_ns,4750
rems_frag_r4_base,bench_power_to_ns,8298
rems_frag_r4_base,cell_area_um2,7514.37
rems_frag_r4_base,core_area_um2,33018.5
rems_frag_r4_base,die_area_um2,34607.2
rems_frag_r4_base,excepted_endpoints,3340
rems_frag_r4_base,exceptions,7
rems_frag_r4_base,hold_slack_ns,0.012504
rems_frag_r4_base,max_delays_ns,10.889
rems_frag_r4_base,period_ns,0.889
rems_frag_r4_base,power_mw,133.235
rems_frag_r4_base,setup_slack_ns,0.071568
rems_frag_r4_base,synth_cells,33647
rems_frag_r4_base,timed_endpoints,64109
rems_frag_r4_base,wire_length_um,520752
rems_frag_r4_fast,bench_frag_cycles,25
rems_frag_r4_fast,bench_latency_cycles,9
rems_frag_r4_fast,bench_power_from_ns,4008
rems_frag_r4_fast,bench_power_to_ns,7001
rems_frag_r4_fast,cell_area_um2,7514.37
rems_frag_r4_fast,core_area_um2,33018.5
rems_frag_r4_fast,die_area_um2,34607.2
rems_frag_r4_fast,excepted_endpoints,3340
rems_frag_r4_fast,exceptions,7
rems_frag_r4_fast,hold_slack_ns,0.012504
rems_frag_r4_fast,max_delays_ns,10.75
rems_frag_r4_fast,period_ns,0.75
rems_frag_r4_fast,power_mw,157.699
rems_frag_r4_fast,setup_slack_ns,0.007568
rems_frag_r4_fast,synth_cells,33647
rems_frag_r4_fast,timed_endpoints,64109
rems_frag_r4_fast,wire_length_um,520752
rems_frag_rp_base,bench_frag_cycles,25
rems_frag_rp_base,bench_latency_cycles,9
rems_frag_rp_base,bench_power_from_ns,4276
rems_frag_rp_base,bench_power_to_ns,8447
rems_frag_rp_base,cell_area_um2,7430.19
rems_frag_rp_base,core_area_um2,33018.5
rems_frag_rp_base,die_area_um2,34607.2
rems_frag_rp_base,excepted_endpoints,3240
rems_frag_rp_base,exceptions,7
rems_frag_rp_base,hold_slack_ns,0.010713
rems_frag_rp_base,max_delays_ns,10.889
rems_frag_rp_base,period_ns,0.889
rems_frag_rp_base,power_mw,123.247
rems_frag_rp_base,setup_slack_ns,0.081357
rems_frag_rp_base,synth_cells,32406
rems_frag_rp_base,timed_endpoints,61435
rems_frag_rp_base,wire_length_um,514055
rems_frag_rp_fast,bench_frag_cycles,25
rems_frag_rp_fast,bench_latency_cycles,9
rems_frag_rp_fast,bench_power_from_ns,3607
rems_frag_rp_fast,bench_power_to_ns,7126
rems_frag_rp_fast,cell_area_um2,7430.19
rems_frag_rp_fast,core_area_um2,33018.5
rems_frag_rp_fast,die_area_um2,34607.2
rems_frag_rp_fast,excepted_endpoints,3240
rems_frag_rp_fast,exceptions,7
rems_frag_rp_fast,hold_slack_ns,0.010713
rems_frag_rp_fast,max_delays_ns,10.75
rems_frag_rp_fast,period_ns,0.75
rems_frag_rp_fast,power_mw,145.847
rems_frag_rp_fast,setup_slack_ns,0.017357
rems_frag_rp_fast,synth_cells,32406
rems_frag_rp_fast,timed_endpoints,61435
rems_frag_rp_fast,wire_length_um,514055
rems_frag_spare,bench_frag_cycles,25
rems_frag_spare,bench_latency_cycles,9
rems_frag_spare,bench_power_from_ns,4270
rems_frag_spare,bench_power_to_ns,8436
rems_frag_spare,cell_area_um2,7215.73
rems_frag_spare,core_area_um2,33018.5
rems_frag_spare,die_area_um2,34607.2
rems_frag_spare,excepted_endpoints,3220
rems_frag_spare,exceptions,7
rems_frag_spare,hold_slack_ns,0.007043
rems_frag_spare,max_delays_ns,10.889
rems_frag_spare,period_ns,0.889
rems_frag_spare,power_mw,147.442
rems_frag_spare,setup_slack_ns,0.051655
rems_frag_spare,synth_cells,32544
rems_frag_spare,timed_endpoints,61385
rems_frag_spare,wire_length_um,515058
