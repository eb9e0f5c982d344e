name,figure,value
mca,bench_acks_per_bank_cycle,1.599
mca,bench_cycles,7692
mca,bench_last_ack_latency_cycles,8
mca,bench_requests_per_cycle,1
mca,cell_area_um2,18863.9
mca,core_area_um2,46904.2
mca,die_area_um2,48832
mca,excepted_endpoints,1024
mca,exceptions,9
mca,hold_slack_ns,0.014345
mca,max_delays_ns,5.8
mca,period_ns,0.8
mca,power_mw,285.477
mca,setup_slack_ns,0.02805
mca,synth_cells,102835
mca,timed_endpoints,103994
mca,wire_length_um,985424
mca_eco1,bench_acks_per_bank_cycle,1.599
mca_eco1,bench_cycles,7692
mca_eco1,bench_last_ack_latency_cycles,8
mca_eco1,bench_requests_per_cycle,1
mca_eco1,cell_area_um2,18968
mca_eco1,core_area_um2,46904.2
mca_eco1,die_area_um2,48832
mca_eco1,excepted_endpoints,988
mca_eco1,exceptions,9
mca_eco1,hold_slack_ns,0.013568
mca_eco1,instance_changes,2107
mca_eco1,max_delays_ns,5.8
mca_eco1,period_ns,0.8
mca_eco1,power_mw,285.741
mca_eco1,setup_slack_ns,0.015252
mca_eco1,synth_cells,101707
mca_eco1,timed_endpoints,103930
mca_eco1,wire_length_um,1.0103e+06
mca_eco2,bench_acks_per_bank_cycle,1.599
mca_eco2,bench_cycles,7692
mca_eco2,bench_last_ack_latency_cycles,8
mca_eco2,bench_requests_per_cycle,1
mca_eco2,cell_area_um2,18980.5
mca_eco2,core_area_um2,46904.2
mca_eco2,die_area_um2,48832
mca_eco2,excepted_endpoints,1004
mca_eco2,exceptions,9
mca_eco2,hold_slack_ns,0.007968
mca_eco2,instance_changes,174
mca_eco2,max_delays_ns,5.8
mca_eco2,period_ns,0.8
mca_eco2,power_mw,285.763
mca_eco2,setup_slack_ns,0.015241
mca_eco2,synth_cells,101803
mca_eco2,timed_endpoints,103978
mca_eco2,wire_length_um,1.01368e+06
mca_eco3,bench_acks_per_bank_cycle,1.599
mca_eco3,bench_cycles,7692
mca_eco3,bench_last_ack_latency_cycles,8
mca_eco3,bench_requests_per_cycle,1
mca_eco3,cell_area_um2,18984.6
mca_eco3,core_area_um2,46904.2
mca_eco3,die_area_um2,48832
mca_eco3,excepted_endpoints,1008
mca_eco3,exceptions,9
mca_eco3,hold_slack_ns,0.008034
mca_eco3,instance_changes,116
mca_eco3,max_delays_ns,5.8
mca_eco3,period_ns,0.8
mca_eco3,power_mw,285.77
mca_eco3,setup_slack_ns,0.015247
mca_eco3,synth_cells,101718
mca_eco3,timed_endpoints,103990
mca_eco3,wire_length_um,1.01454e+06
