name,figure,value
rtb,bench_egress_flits_per_cycle,1
rtb,cell_area_um2,6703.75
rtb,core_area_um2,17041.6
rtb,die_area_um2,17618.1
rtb,excepted_endpoints,1532
rtb,exceptions,25
rtb,hold_slack_ns,0.006085
rtb,max_delays_ns,12.191
rtb,period_ns,0.941
rtb,power_mw,106.381
rtb,setup_slack_ns,0.083044
rtb,synth_cells,41395
rtb,timed_endpoints,65171
rtb,wire_length_um,397203
rtb-eco1,bench_egress_flits_per_cycle,1
rtb-eco1,cell_area_um2,6743.86
rtb-eco1,core_area_um2,17041.6
rtb-eco1,die_area_um2,17618.1
rtb-eco1,excepted_endpoints,1628
rtb-eco1,exceptions,25
rtb-eco1,hold_slack_ns,0.005937
rtb-eco1,max_delays_ns,12.191
rtb-eco1,period_ns,0.941
rtb-eco1,power_mw,106.036
rtb-eco1,setup_slack_ns,0.034501
rtb-eco1,synth_cells,42075
rtb-eco1,timed_endpoints,65395
rtb-eco1,wire_length_um,403270
rtb-eco2,bench_egress_flits_per_cycle,1
rtb-eco2,cell_area_um2,6827.41
rtb-eco2,core_area_um2,17041.6
rtb-eco2,die_area_um2,17618.1
rtb-eco2,excepted_endpoints,1628
rtb-eco2,exceptions,25
rtb-eco2,hold_slack_ns,0.003423
rtb-eco2,max_delays_ns,12.05
rtb-eco2,period_ns,0.8
rtb-eco2,power_mw,120.697
rtb-eco2,setup_slack_ns,0.038768
rtb-eco2,synth_cells,43171
rtb-eco2,timed_endpoints,65835
rtb-eco2,wire_length_um,404337
rtb-fast,bench_egress_flits_per_cycle,1
rtb-fast,cell_area_um2,6708.59
rtb-fast,core_area_um2,17041.6
rtb-fast,die_area_um2,17618.1
rtb-fast,excepted_endpoints,1628
rtb-fast,exceptions,25
rtb-fast,hold_slack_ns,0.005919
rtb-fast,max_delays_ns,12.05
rtb-fast,period_ns,0.8
rtb-fast,power_mw,120.298
rtb-fast,setup_slack_ns,0.033623
rtb-fast,synth_cells,43069
rtb-fast,timed_endpoints,65395
rtb-fast,wire_length_um,401786
rtb-spare,bench_egress_flits_per_cycle,1
rtb-spare,cell_area_um2,6827.41
rtb-spare,core_area_um2,17041.6
rtb-spare,die_area_um2,17618.1
rtb-spare,excepted_endpoints,1628
rtb-spare,exceptions,25
rtb-spare,hold_slack_ns,0.003499
rtb-spare,max_delays_ns,12.05
rtb-spare,period_ns,0.8
rtb-spare,power_mw,120.692
rtb-spare,setup_slack_ns,0.038771
rtb-spare,synth_cells,43069
rtb-spare,timed_endpoints,65835
rtb-spare,wire_length_um,403986
rtb64,bench_egress_flits_per_cycle,1
rtb64,bench_egress_flits_per_cycle_over,0.8889
rtb64,cell_area_um2,5787.85
rtb64,core_area_um2,14791.8
rtb64,die_area_um2,15329.1
rtb64,excepted_endpoints,1628
rtb64,exceptions,25
rtb64,hold_slack_ns,0.007263
rtb64,max_delays_ns,12.191
rtb64,period_ns,0.941
rtb64,power_mw,103.088
rtb64,setup_slack_ns,0.107216
rtb64,synth_cells,35097
rtb64,timed_endpoints,56598
rtb64,wire_length_um,295242
