name,figure,value
rxbf,bench_cascade_latency_cycles,4
rxbf,bench_frame_cycles,21
rxbf,bench_read_cycles,16
rxbf,bench_sums_per_frame,24
rxbf,cell_area_um2,10872.5
rxbf,core_area_um2,58639.1
rxbf,die_area_um2,59999.4
rxbf,excepted_endpoints,1818
rxbf,exceptions,12
rxbf,hold_slack_ns,0.008217
rxbf,max_delays_ns,2.829
rxbf,period_ns,0.943
rxbf,power_mw,133.719
rxbf,setup_slack_ns,0.048335
rxbf,synth_cells,53428
rxbf,timed_endpoints,48871
rxbf,wire_length_um,706388
