name,figure,value
dcr_bank,bench_latency_cycles,23
dcr_bank,bench_throughput_mrps,59.004
dcr_bank,cell_area_um2,1.24855e+06
dcr_bank,core_area_um2,3.34143e+06
dcr_bank,die_area_um2,3.65783e+06
dcr_bank,die_aspect,1.6
dcr_bank,excepted_endpoints,3150
dcr_bank,exceptions,12
dcr_bank,hold_slack_ns,0.054336
dcr_bank,max_delays_ns,65.422
dcr_bank,period_ns,8.474
dcr_bank,power_mw,40.7027
dcr_bank,setup_slack_ns,-0.92936
dcr_bank,synth_cells,132468
dcr_bank,timed_endpoints,33173
dcr_bank,wire_length_um,3.96722e+06
dcr_bank_eco,bench_latency_cycles,23
dcr_bank_eco,bench_throughput_mrps,59.004
dcr_bank_eco,cell_area_um2,1.25665e+06
dcr_bank_eco,core_area_um2,3.34143e+06
dcr_bank_eco,die_area_um2,3.65783e+06
dcr_bank_eco,die_aspect,1.6
dcr_bank_eco,eco_changed_pct,1.67868
dcr_bank_eco,excepted_endpoints,3152
dcr_bank_eco,exceptions,12
dcr_bank_eco,hold_slack_ns,0.045044
dcr_bank_eco,max_delays_ns,65.422
dcr_bank_eco,period_ns,8.474
dcr_bank_eco,power_mw,42.0427
dcr_bank_eco,setup_slack_ns,-0.933203
dcr_bank_eco,synth_cells,132468
dcr_bank_eco,timed_endpoints,33174
dcr_bank_eco,wire_length_um,3.97684e+06
