name,figure,value
tfoe,bench_occasion_cycles,45359
tfoe,bench_passes,19
tfoe,bench_report_latency,45422
tfoe,cell_area_um2,10649.3
tfoe,core_area_um2,42551.4
tfoe,die_area_um2,42998.2
tfoe,excepted_endpoints,310
tfoe,exceptions,18
tfoe,hold_slack_ns,0.009879
tfoe,max_delays_ns,4.9732
tfoe,period_ns,0.9042
tfoe,power_mw,64.4718
tfoe,report_latency_margin,1646
tfoe,setup_slack_ns,0.040559
tfoe,synth_cells,81753
tfoe,timed_endpoints,31064
tfoe,wire_length_um,369500
tfoe_fast,bench_occasion_cycles,45359
tfoe_fast,bench_passes,19
tfoe_fast,bench_report_latency,45424
tfoe_fast,cell_area_um2,10758.1
tfoe_fast,core_area_um2,40947.4
tfoe_fast,die_area_um2,41278.1
tfoe_fast,excepted_endpoints,396
tfoe_fast,exceptions,18
tfoe_fast,hold_slack_ns,0.010001
tfoe_fast,max_delays_ns,4.8828
tfoe_fast,period_ns,0.8138
tfoe_fast,power_mw,72.0769
tfoe_fast,report_latency_margin,1648
tfoe_fast,setup_slack_ns,0.023826
tfoe_fast,synth_cells,82189
tfoe_fast,timed_endpoints,31471
tfoe_fast,wire_length_um,376855
tfoe_reduced,bench_occasion_cycles,45359
tfoe_reduced,bench_passes,19
tfoe_reduced,bench_report_latency,45422
tfoe_reduced,cell_area_um2,10666.2
tfoe_reduced,core_area_um2,40947.4
tfoe_reduced,die_area_um2,41278.1
tfoe_reduced,excepted_endpoints,310
tfoe_reduced,exceptions,18
tfoe_reduced,hold_slack_ns,0.009041
tfoe_reduced,max_delays_ns,4.9732
tfoe_reduced,period_ns,0.9042
tfoe_reduced,power_mw,64.5303
tfoe_reduced,report_latency_margin,1646
tfoe_reduced,setup_slack_ns,0.020161
tfoe_reduced,synth_cells,81753
tfoe_reduced,timed_endpoints,31064
tfoe_reduced,wire_length_um,370336
tfoe_reduced_eco1,bench_occasion_cycles,45359
tfoe_reduced_eco1,bench_passes,19
tfoe_reduced_eco1,bench_report_latency,45422
tfoe_reduced_eco1,cell_area_um2,10666.5
tfoe_reduced_eco1,core_area_um2,40947.4
tfoe_reduced_eco1,die_area_um2,41278.1
tfoe_reduced_eco1,excepted_endpoints,396
tfoe_reduced_eco1,exceptions,18
tfoe_reduced_eco1,hold_slack_ns,0.009081
tfoe_reduced_eco1,max_delays_ns,4.9732
tfoe_reduced_eco1,period_ns,0.9042
tfoe_reduced_eco1,power_mw,64.5304
tfoe_reduced_eco1,report_latency_margin,1646
tfoe_reduced_eco1,setup_slack_ns,0.019989
tfoe_reduced_eco1,synth_cells,81754
tfoe_reduced_eco1,timed_endpoints,31063
tfoe_reduced_eco1,wire_length_um,370333
