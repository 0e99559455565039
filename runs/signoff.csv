name,figure,value
cfm_slice,bench_cycles,12576
cfm_slice,bench_ingress_beats_per_kcycle,1000
cfm_slice,bench_sustained_end_ns,13715.1
cfm_slice,bench_sustained_start_ns,2426.7
cfm_slice,cell_area_um2,11395.7
cfm_slice,core_area_um2,24375.4
cfm_slice,die_area_um2,25763.4
cfm_slice,excepted_endpoints,0
cfm_slice,exceptions,4
cfm_slice,hold_slack_ns,0.003822
cfm_slice,period_ns,1.176
cfm_slice,power_mw,38.035
cfm_slice,setup_slack_ns,0.03491
cfm_slice,synth_cells,55693
cfm_slice,timed_endpoints,137952
cfm_slice,wire_length_um,595361
cfm_top,bench_cycles,12576
cfm_top,bench_ingress_beats_per_kcycle,1000
cfm_top,bench_sustained_end_ns,13715.1
cfm_top,bench_sustained_start_ns,2426.7
cfm_top,cell_area_um2,9647.47
cfm_top,core_area_um2,183962
cfm_top,die_area_um2,187740
cfm_top,excepted_endpoints,3332
cfm_top,exceptions,31
cfm_top,hold_slack_ns,0.005076
cfm_top,max_delays_ns,33.176
cfm_top,period_ns,1.176
cfm_top,power_mw,197.414
cfm_top,setup_slack_ns,0
cfm_top,synth_cells,29541
cfm_top,timed_endpoints,108473
cfm_top,wire_length_um,1.59925e+06
