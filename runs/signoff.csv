name,figure,value
ctr_engine,bench_switch_idle_cycles,12
ctr_engine,bench_symbol_rate_msps,62.85
ctr_engine,cell_area_um2,448507
ctr_engine,core_area_um2,1.57205e+06
ctr_engine,die_area_um2,1.61125e+06
ctr_engine,excepted_endpoints,16
ctr_engine,exceptions,7
ctr_engine,hold_slack_ns,0.05014
ctr_engine,max_delays_ns,47.2727
ctr_engine,period_ns,7.2727
ctr_engine,power_mw,41.6829
ctr_engine,setup_slack_ns,0.560729
ctr_engine,synth_cells,25478
ctr_engine,timed_endpoints,27984
ctr_engine,wire_length_um,1.29868e+06
davos_ctr,bench_switch_idle_cycles,12
davos_ctr,bench_symbol_rate_msps,251.62
davos_ctr,cell_area_um2,509892
davos_ctr,core_area_um2,1.04175e+07
davos_ctr,die_area_um2,1.55556e+07
davos_ctr,excepted_endpoints,816
davos_ctr,exceptions,22
davos_ctr,hold_slack_ns,0.150425
davos_ctr,max_delays_ns,97.2727
davos_ctr,period_ns,7.2727
davos_ctr,power_mw,190.875
davos_ctr,setup_slack_ns,0.221789
davos_ctr,synth_cells,14925
davos_ctr,timed_endpoints,32883
davos_ctr,wire_length_um,2.18246e+06
