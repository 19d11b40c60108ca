name,figure,value
blanding_tnr,bench_cycles,226009
blanding_tnr,bench_latency_extra_cycles,24
blanding_tnr,bench_pixels_per_cycle,1
blanding_tnr,cell_area_um2,7785.68
blanding_tnr,core_area_um2,42025.1
blanding_tnr,die_area_um2,43851.4
blanding_tnr,excepted_endpoints,3040
blanding_tnr,exceptions,16
blanding_tnr,hold_slack_ns,0.007023
blanding_tnr,max_delays_ns,0.9259
blanding_tnr,period_ns,0.9259
blanding_tnr,power_mw,34.7354
blanding_tnr,setup_slack_ns,0.002946
blanding_tnr,synth_cells,35288
blanding_tnr,timed_endpoints,44280
blanding_tnr,wire_length_um,299285
