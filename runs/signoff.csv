name,figure,value
ctr_engine,bench_switch_idle_cycles,12
ctr_engine,bench_symbol_rate_msps,62.85
ctr_engine,cell_area_um2,453714
ctr_engine,core_area_um2,1.56041e+06
ctr_engine,die_area_um2,1.59949e+06
ctr_engine,excepted_endpoints,16
ctr_engine,exceptions,7
ctr_engine,hold_slack_ns,0.036246
ctr_engine,max_delays_ns,47.2727
ctr_engine,period_ns,7.2727
ctr_engine,power_mw,31.5138
ctr_engine,setup_slack_ns,0.855588
ctr_engine,synth_cells,25509
ctr_engine,timed_endpoints,28404
ctr_engine,wire_length_um,1.31567e+06
davos_ctr,bench_switch_idle_cycles,12
davos_ctr,bench_symbol_rate_msps,251.62
davos_ctr,cell_area_um2,473816
davos_ctr,core_area_um2,1.03442e+07
davos_ctr,die_area_um2,1.61909e+07
davos_ctr,excepted_endpoints,816
davos_ctr,exceptions,22
davos_ctr,hold_slack_ns,0.048643
davos_ctr,max_delays_ns,97.2727
davos_ctr,period_ns,7.2727
davos_ctr,power_mw,150.845
davos_ctr,setup_slack_ns,0.072203
davos_ctr,synth_cells,14951
davos_ctr,timed_endpoints,32899
davos_ctr,wire_length_um,2.11766e+06
