name,figure,value
cfm_slice,bench_cycles,12328
cfm_slice,bench_ingress_beats_per_kcycle,1000
cfm_slice,cell_area_um2,12023.9
cfm_slice,core_area_um2,24375.4
cfm_slice,die_area_um2,25763.4
cfm_slice,excepted_endpoints,0
cfm_slice,exceptions,4
cfm_slice,hold_slack_ns,-0.007914
cfm_slice,period_ns,1.176
cfm_slice,power_mw,36.1617
cfm_slice,setup_slack_ns,0.008655
cfm_slice,synth_cells,54676
cfm_slice,timed_endpoints,136352
cfm_slice,wire_length_um,538804
