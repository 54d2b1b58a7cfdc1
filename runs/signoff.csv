name,figure,value
rxbf,bench_cascade_latency_cycles,4
rxbf,bench_frame_cycles,21
rxbf,bench_read_cycles,16
rxbf,bench_sums_per_frame,24
rxbf,bench_table_commit_wait_cycles_21,18
rxbf,bench_table_commit_wait_cycles_22,18
rxbf,bench_table_commit_wait_cycles_23,18
rxbf,bench_table_commit_wait_cycles_24,18
rxbf,bench_table_commit_wait_cycles_25,18
rxbf,bench_table_commit_wait_cycles_26,18
rxbf,bench_table_read_wait_cycles_21,24
rxbf,bench_table_read_wait_cycles_22,24
rxbf,bench_table_read_wait_cycles_23,24
rxbf,bench_table_read_wait_cycles_24,24
rxbf,bench_table_read_wait_cycles_25,24
rxbf,bench_table_read_wait_cycles_26,24
rxbf,cell_area_um2,10637.3
rxbf,core_area_um2,66755.4
rxbf,die_area_um2,68213.4
rxbf,excepted_endpoints,3407
rxbf,exceptions,13
rxbf,hold_slack_ns,0.003497
rxbf,max_delays_ns,2.829
rxbf,period_ns,0.943
rxbf,power_mw,138.682
rxbf,setup_slack_ns,0.029432
rxbf,synth_cells,54038
rxbf,timed_endpoints,61180
rxbf,wire_length_um,707669
rxbf_eco,bench_cascade_latency_cycles,4
rxbf_eco,bench_frame_cycles,21
rxbf_eco,bench_read_cycles,16
rxbf_eco,bench_sums_per_frame,24
rxbf_eco,bench_table_commit_wait_cycles_21,18
rxbf_eco,bench_table_commit_wait_cycles_22,18
rxbf_eco,bench_table_commit_wait_cycles_23,18
rxbf_eco,bench_table_commit_wait_cycles_24,18
rxbf_eco,bench_table_commit_wait_cycles_25,18
rxbf_eco,bench_table_commit_wait_cycles_26,18
rxbf_eco,bench_table_read_wait_cycles_21,24
rxbf_eco,bench_table_read_wait_cycles_22,24
rxbf_eco,bench_table_read_wait_cycles_23,24
rxbf_eco,bench_table_read_wait_cycles_24,24
rxbf_eco,bench_table_read_wait_cycles_25,24
rxbf_eco,bench_table_read_wait_cycles_26,24
rxbf_eco,cell_area_um2,10692.1
rxbf_eco,core_area_um2,66755.4
rxbf_eco,die_area_um2,68213.4
rxbf_eco,excepted_endpoints,3407
rxbf_eco,exceptions,13
rxbf_eco,hold_slack_ns,0.006519
rxbf_eco,max_delays_ns,2.829
rxbf_eco,period_ns,0.943
rxbf_eco,power_mw,138.698
rxbf_eco,setup_slack_ns,0.029519
rxbf_eco,synth_cells,54038
rxbf_eco,timed_endpoints,61180
rxbf_eco,wire_length_um,708235
rxbf_eco2,bench_cascade_latency_cycles,4
rxbf_eco2,bench_frame_cycles,21
rxbf_eco2,bench_read_cycles,16
rxbf_eco2,bench_sums_per_frame,24
rxbf_eco2,cell_area_um2,10650.1
rxbf_eco2,core_area_um2,67008.7
rxbf_eco2,die_area_um2,68462.8
rxbf_eco2,excepted_endpoints,3363
rxbf_eco2,exceptions,14
rxbf_eco2,hold_slack_ns,0.005973
rxbf_eco2,max_delays_ns,2.829
rxbf_eco2,period_ns,0.943
rxbf_eco2,power_mw,138.818
rxbf_eco2,setup_slack_ns,0.034553
rxbf_eco2,synth_cells,53673
rxbf_eco2,timed_endpoints,49365
rxbf_eco2,wire_length_um,702708
rxbf_eco3,bench_cascade_latency_cycles,4
rxbf_eco3,bench_frame_cycles,21
rxbf_eco3,bench_read_cycles,16
rxbf_eco3,bench_sums_per_frame,24
rxbf_eco3,cell_area_um2,10726.6
rxbf_eco3,core_area_um2,67008.7
rxbf_eco3,die_area_um2,68462.8
rxbf_eco3,excepted_endpoints,3365
rxbf_eco3,exceptions,14
rxbf_eco3,hold_slack_ns,0.005983
rxbf_eco3,max_delays_ns,2.829
rxbf_eco3,period_ns,0.943
rxbf_eco3,power_mw,138.834
rxbf_eco3,setup_slack_ns,0.034305
rxbf_eco3,synth_cells,54049
rxbf_eco3,timed_endpoints,49397
rxbf_eco3,wire_length_um,704115
rxbf_fast,bench_cascade_latency_cycles,4
rxbf_fast,bench_frame_cycles,21
rxbf_fast,bench_read_cycles,16
rxbf_fast,bench_sums_per_frame,24
rxbf_fast,bench_table_commit_wait_cycles_21,18
rxbf_fast,bench_table_commit_wait_cycles_22,18
rxbf_fast,bench_table_commit_wait_cycles_23,18
rxbf_fast,bench_table_commit_wait_cycles_24,18
rxbf_fast,bench_table_commit_wait_cycles_25,18
rxbf_fast,bench_table_commit_wait_cycles_26,18
rxbf_fast,bench_table_read_wait_cycles_21,24
rxbf_fast,bench_table_read_wait_cycles_22,24
rxbf_fast,bench_table_read_wait_cycles_23,24
rxbf_fast,bench_table_read_wait_cycles_24,24
rxbf_fast,bench_table_read_wait_cycles_25,24
rxbf_fast,bench_table_read_wait_cycles_26,24
rxbf_fast,cell_area_um2,12100.3
rxbf_fast,core_area_um2,66755.4
rxbf_fast,die_area_um2,68213.4
rxbf_fast,excepted_endpoints,3407
rxbf_fast,exceptions,13
rxbf_fast,hold_slack_ns,0.008517
rxbf_fast,max_delays_ns,2.676
rxbf_fast,period_ns,0.892
rxbf_fast,power_mw,147.704
rxbf_fast,setup_slack_ns,0.031138
rxbf_fast,synth_cells,56661
rxbf_fast,timed_endpoints,62300
rxbf_fast,wire_length_um,731925
rxbf_tall,bench_cascade_latency_cycles,4
rxbf_tall,bench_frame_cycles,21
rxbf_tall,bench_read_cycles,16
rxbf_tall,bench_sums_per_frame,24
rxbf_tall,bench_table_commit_wait_cycles_21,18
rxbf_tall,bench_table_commit_wait_cycles_22,18
rxbf_tall,bench_table_commit_wait_cycles_23,18
rxbf_tall,bench_table_commit_wait_cycles_24,18
rxbf_tall,bench_table_commit_wait_cycles_25,18
rxbf_tall,bench_table_commit_wait_cycles_26,18
rxbf_tall,bench_table_read_wait_cycles_21,24
rxbf_tall,bench_table_read_wait_cycles_22,24
rxbf_tall,bench_table_read_wait_cycles_23,24
rxbf_tall,bench_table_read_wait_cycles_24,24
rxbf_tall,bench_table_read_wait_cycles_25,24
rxbf_tall,bench_table_read_wait_cycles_26,24
rxbf_tall,cell_area_um2,11771.8
rxbf_tall,core_area_um2,66743.4
rxbf_tall,die_area_um2,68040
rxbf_tall,excepted_endpoints,3407
rxbf_tall,exceptions,13
rxbf_tall,hold_slack_ns,0.008886
rxbf_tall,max_delays_ns,2.829
rxbf_tall,period_ns,0.943
rxbf_tall,power_mw,138.886
rxbf_tall,setup_slack_ns,0.021408
rxbf_tall,synth_cells,55397
rxbf_tall,timed_endpoints,61186
rxbf_tall,wire_length_um,649225
