name,figure,value
sugarberry_tsn,bench_host_rx_mbps,2666.7
sugarberry_tsn,bench_host_tx_mbps,2667.9
sugarberry_tsn,bench_idle_end_ns,36247
sugarberry_tsn,bench_idle_start_ns,6247
sugarberry_tsn,cell_area_um2,1.0324e+06
sugarberry_tsn,core_area_um2,5.59306e+06
sugarberry_tsn,die_area_um2,5.61773e+06
sugarberry_tsn,excepted_endpoints,10416
sugarberry_tsn,exceptions,8
sugarberry_tsn,hold_slack_ns,0.126376
sugarberry_tsn,max_delays_ns,93.999
sugarberry_tsn,period_ns,12
sugarberry_tsn,power_mw,96.2912
sugarberry_tsn,setup_slack_ns,0.954741
sugarberry_tsn,synth_cells,66184
sugarberry_tsn,timed_endpoints,94006
sugarberry_tsn,wire_length_um,5.75666e+06
