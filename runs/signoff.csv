name,figure,value
dcr_bank,bench_latency_cycles,23
dcr_bank,bench_throughput_mrps,59.004
dcr_bank,cell_area_um2,1.41481e+06
dcr_bank,core_area_um2,3.34143e+06
dcr_bank,die_area_um2,3.65783e+06
dcr_bank,die_aspect,1.6
dcr_bank,excepted_endpoints,3164
dcr_bank,exceptions,12
dcr_bank,hold_slack_ns,0.034922
dcr_bank,max_delays_ns,65.422
dcr_bank,period_ns,8.474
dcr_bank,power_mw,34.2966
dcr_bank,setup_slack_ns,0.087828
dcr_bank,synth_cells,151403
dcr_bank,timed_endpoints,38259
dcr_bank,wire_length_um,4.53433e+06
dcr_bank_eco,bench_latency_cycles,23
dcr_bank_eco,bench_throughput_mrps,59.004
dcr_bank_eco,cell_area_um2,1.42951e+06
dcr_bank_eco,core_area_um2,3.34143e+06
dcr_bank_eco,die_area_um2,3.65783e+06
dcr_bank_eco,die_aspect,1.6
dcr_bank_eco,eco_changed_pct,2.06533
dcr_bank_eco,excepted_endpoints,3166
dcr_bank_eco,exceptions,12
dcr_bank_eco,hold_slack_ns,0.00513
dcr_bank_eco,max_delays_ns,65.422
dcr_bank_eco,period_ns,8.474
dcr_bank_eco,power_mw,35.3759
dcr_bank_eco,setup_slack_ns,0.060951
dcr_bank_eco,synth_cells,151403
dcr_bank_eco,timed_endpoints,38260
dcr_bank_eco,wire_length_um,4.56221e+06
