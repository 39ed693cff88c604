name,figure,value
malabo_ftr,bench_lanes,2
malabo_ftr,bench_latency_cycles,7998
malabo_ftr,bench_workload_end_ns,214470
malabo_ftr,bench_workload_start_ns,154295
malabo_ftr,cell_area_um2,10011.2
malabo_ftr,core_area_um2,37630.4
malabo_ftr,die_area_um2,39348.5
malabo_ftr,excepted_endpoints,664
malabo_ftr,exceptions,14
malabo_ftr,hold_slack_ns,-0.081969
malabo_ftr,latency_at_four_lanes,3999
malabo_ftr,max_delays_ns,1
malabo_ftr,period_ns,1
malabo_ftr,power_mw,107.535
malabo_ftr,setup_slack_ns,-3.70562
malabo_ftr,synth_cells,72101
malabo_ftr,timed_endpoints,29864
malabo_ftr,wire_length_um,1.07093e+06
