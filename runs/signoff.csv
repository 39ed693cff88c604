name,figure,value
malabo_ftr,bench_lanes,2
malabo_ftr,bench_latency_cycles,7998
malabo_ftr,bench_workload_end_ns,214470
malabo_ftr,bench_workload_start_ns,154295
malabo_ftr,cell_area_um2,9419.37
malabo_ftr,core_area_um2,37692.4
malabo_ftr,die_area_um2,39412.2
malabo_ftr,die_aspect,1.38846
malabo_ftr,excepted_endpoints,668
malabo_ftr,exceptions,17
malabo_ftr,hold_slack_ns,0.003284
malabo_ftr,latency_at_four_lanes,3999
malabo_ftr,max_delays_ns,1
malabo_ftr,period_ns,1
malabo_ftr,power_mw,102.899
malabo_ftr,setup_slack_ns,0.002087
malabo_ftr,synth_cells,72370
malabo_ftr,timed_endpoints,29974
malabo_ftr,wire_length_um,870187
malabo_ftr_eco,bench_lanes,2
malabo_ftr_eco,bench_latency_cycles,7998
malabo_ftr_eco,bench_workload_end_ns,214470
malabo_ftr_eco,bench_workload_start_ns,154295
malabo_ftr_eco,cell_area_um2,9434.05
malabo_ftr_eco,core_area_um2,37692.4
malabo_ftr_eco,die_area_um2,39412.2
malabo_ftr_eco,die_aspect,1.38846
malabo_ftr_eco,eco_cells_added_and_moved,165
malabo_ftr_eco,excepted_endpoints,672
malabo_ftr_eco,exceptions,17
malabo_ftr_eco,hold_slack_ns,0.003168
malabo_ftr_eco,latency_at_four_lanes,3999
malabo_ftr_eco,max_delays_ns,1
malabo_ftr_eco,period_ns,1
malabo_ftr_eco,power_mw,102.908
malabo_ftr_eco,setup_slack_ns,0.002083
malabo_ftr_eco,synth_cells,72331
malabo_ftr_eco,timed_endpoints,29986
malabo_ftr_eco,wire_length_um,872830
