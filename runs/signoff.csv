name,figure,value
tfoe,bench_occasion_cycles,45362
tfoe,bench_passes,19
tfoe,bench_report_latency,45615
tfoe,cell_area_um2,10998.2
tfoe,core_area_um2,42551.4
tfoe,die_area_um2,42998.2
tfoe,excepted_endpoints,310
tfoe,exceptions,18
tfoe,hold_slack_ns,0.009286
tfoe,max_delays_ns,4.9732
tfoe,period_ns,0.9042
tfoe,power_mw,64.6617
tfoe,report_latency_margin,1839
tfoe,setup_slack_ns,0.035832
tfoe,synth_cells,83746
tfoe,timed_endpoints,32592
tfoe,wire_length_um,392273
tfoe_fast,bench_occasion_cycles,45362
tfoe_fast,bench_passes,19
tfoe_fast,bench_report_latency,45617
tfoe_fast,cell_area_um2,11064.1
tfoe_fast,core_area_um2,40947.4
tfoe_fast,die_area_um2,41278.1
tfoe_fast,excepted_endpoints,396
tfoe_fast,exceptions,18
tfoe_fast,hold_slack_ns,0.009684
tfoe_fast,max_delays_ns,4.8828
tfoe_fast,period_ns,0.8138
tfoe_fast,power_mw,72.0406
tfoe_fast,report_latency_margin,1841
tfoe_fast,setup_slack_ns,0.012228
tfoe_fast,synth_cells,83910
tfoe_fast,timed_endpoints,32999
tfoe_fast,wire_length_um,391306
tfoe_reduced,bench_occasion_cycles,45362
tfoe_reduced,bench_passes,19
tfoe_reduced,bench_report_latency,45615
tfoe_reduced,cell_area_um2,10966.7
tfoe_reduced,core_area_um2,40947.4
tfoe_reduced,die_area_um2,41278.1
tfoe_reduced,excepted_endpoints,310
tfoe_reduced,exceptions,18
tfoe_reduced,hold_slack_ns,0.010021
tfoe_reduced,max_delays_ns,4.9732
tfoe_reduced,period_ns,0.9042
tfoe_reduced,power_mw,64.6364
tfoe_reduced,report_latency_margin,1839
tfoe_reduced,setup_slack_ns,0.040766
tfoe_reduced,synth_cells,83746
tfoe_reduced,timed_endpoints,32592
tfoe_reduced,wire_length_um,397725
tfoe_reduced_eco1,bench_occasion_cycles,45362
tfoe_reduced_eco1,bench_passes,19
tfoe_reduced_eco1,bench_report_latency,45615
tfoe_reduced_eco1,cell_area_um2,10966.9
tfoe_reduced_eco1,core_area_um2,40947.4
tfoe_reduced_eco1,die_area_um2,41278.1
tfoe_reduced_eco1,excepted_endpoints,396
tfoe_reduced_eco1,exceptions,18
tfoe_reduced_eco1,hold_slack_ns,0.010021
tfoe_reduced_eco1,max_delays_ns,4.9732
tfoe_reduced_eco1,period_ns,0.9042
tfoe_reduced_eco1,power_mw,64.6365
tfoe_reduced_eco1,report_latency_margin,1839
tfoe_reduced_eco1,setup_slack_ns,0.040766
tfoe_reduced_eco1,synth_cells,83747
tfoe_reduced_eco1,timed_endpoints,32591
tfoe_reduced_eco1,wire_length_um,397736
