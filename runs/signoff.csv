name,figure,value
ctr_engine,bench_switch_idle_cycles,12
ctr_engine,bench_symbol_rate_msps,62.85
ctr_engine,cell_area_um2,447667
ctr_engine,core_area_um2,1.56041e+06
ctr_engine,die_area_um2,1.59949e+06
ctr_engine,excepted_endpoints,16
ctr_engine,exceptions,7
ctr_engine,hold_slack_ns,0.041724
ctr_engine,max_delays_ns,47.2727
ctr_engine,period_ns,7.2727
ctr_engine,power_mw,41.4985
ctr_engine,setup_slack_ns,0.596248
ctr_engine,synth_cells,25478
ctr_engine,timed_endpoints,27984
ctr_engine,wire_length_um,1.28738e+06
davos_ctr,bench_switch_idle_cycles,12
davos_ctr,bench_symbol_rate_msps,251.62
davos_ctr,cell_area_um2,481847
davos_ctr,core_area_um2,1.03442e+07
davos_ctr,die_area_um2,1.61909e+07
davos_ctr,excepted_endpoints,816
davos_ctr,exceptions,22
davos_ctr,hold_slack_ns,0.066781
davos_ctr,max_delays_ns,97.2727
davos_ctr,period_ns,7.2727
davos_ctr,power_mw,192.002
davos_ctr,setup_slack_ns,0.199019
davos_ctr,synth_cells,14941
davos_ctr,timed_endpoints,32883
davos_ctr,wire_length_um,2.0801e+06
davos_ctr-eco1,bench_switch_idle_cycles,12
davos_ctr-eco1,bench_symbol_rate_msps,251.62
davos_ctr-eco1,cell_area_um2,483960
davos_ctr-eco1,core_area_um2,1.03442e+07
davos_ctr-eco1,die_area_um2,1.61909e+07
davos_ctr-eco1,excepted_endpoints,816
davos_ctr-eco1,exceptions,22
davos_ctr-eco1,hold_slack_ns,0.06572
davos_ctr-eco1,max_delays_ns,97.2727
davos_ctr-eco1,period_ns,7.2727
davos_ctr-eco1,power_mw,192.208
davos_ctr-eco1,setup_slack_ns,0.219877
davos_ctr-eco1,synth_cells,14934
davos_ctr-eco1,timed_endpoints,32899
davos_ctr-eco1,wire_length_um,2.12075e+06
