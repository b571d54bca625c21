name,figure,value
ctr_engine,bench_switch_idle_cycles,12
ctr_engine,bench_symbol_rate_msps,62.85
ctr_engine,cell_area_um2,459437
ctr_engine,core_area_um2,1.56041e+06
ctr_engine,die_area_um2,1.59949e+06
ctr_engine,excepted_endpoints,16
ctr_engine,exceptions,7
ctr_engine,hold_slack_ns,0.056339
ctr_engine,max_delays_ns,47.2727
ctr_engine,period_ns,7.2727
ctr_engine,power_mw,31.9158
ctr_engine,setup_slack_ns,0.761511
ctr_engine,synth_cells,25817
ctr_engine,timed_endpoints,28404
ctr_engine,wire_length_um,1.35361e+06
ctr_engine-150,bench_switch_idle_cycles,12
ctr_engine-150,bench_symbol_rate_msps,68.56
ctr_engine-150,cell_area_um2,459437
ctr_engine-150,core_area_um2,1.56041e+06
ctr_engine-150,die_area_um2,1.59949e+06
ctr_engine-150,excepted_endpoints,16
ctr_engine-150,exceptions,7
ctr_engine-150,hold_slack_ns,0.056339
ctr_engine-150,max_delays_ns,46.6667
ctr_engine-150,period_ns,6.6667
ctr_engine-150,power_mw,34.8165
ctr_engine-150,setup_slack_ns,0.186946
ctr_engine-150,synth_cells,25817
ctr_engine-150,timed_endpoints,28404
ctr_engine-150,wire_length_um,1.35361e+06
davos_ctr,bench_switch_idle_cycles,12
davos_ctr,bench_symbol_rate_msps,251.64
davos_ctr,cell_area_um2,497813
davos_ctr,core_area_um2,1.03442e+07
davos_ctr,die_area_um2,1.61909e+07
davos_ctr,excepted_endpoints,812
davos_ctr,exceptions,22
davos_ctr,hold_slack_ns,0.026753
davos_ctr,max_delays_ns,97.2727
davos_ctr,period_ns,7.2727
davos_ctr,power_mw,153.769
davos_ctr,setup_slack_ns,0.951987
davos_ctr,synth_cells,15439
davos_ctr,timed_endpoints,33327
davos_ctr,wire_length_um,2.19767e+06
davos_ctr-150,bench_switch_idle_cycles,12
davos_ctr-150,bench_symbol_rate_msps,274.52
davos_ctr-150,cell_area_um2,497813
davos_ctr-150,core_area_um2,1.03442e+07
davos_ctr-150,die_area_um2,1.61909e+07
davos_ctr-150,excepted_endpoints,812
davos_ctr-150,exceptions,22
davos_ctr-150,hold_slack_ns,0.026753
davos_ctr-150,max_delays_ns,96.6667
davos_ctr-150,period_ns,6.6667
davos_ctr-150,power_mw,167.623
davos_ctr-150,setup_slack_ns,0.345987
davos_ctr-150,synth_cells,15439
davos_ctr-150,timed_endpoints,33327
davos_ctr-150,wire_length_um,2.19767e+06
davos_ctr-eco2,bench_switch_idle_cycles,12
davos_ctr-eco2,bench_symbol_rate_msps,251.62
davos_ctr-eco2,cell_area_um2,489008
davos_ctr-eco2,core_area_um2,1.03442e+07
davos_ctr-eco2,die_area_um2,1.61909e+07
davos_ctr-eco2,excepted_endpoints,808
davos_ctr-eco2,exceptions,22
davos_ctr-eco2,hold_slack_ns,0.082872
davos_ctr-eco2,max_delays_ns,97.2727
davos_ctr-eco2,period_ns,7.2727
davos_ctr-eco2,power_mw,152.361
davos_ctr-eco2,setup_slack_ns,0.94207
davos_ctr-eco2,synth_cells,15435
davos_ctr-eco2,timed_endpoints,33295
davos_ctr-eco2,wire_length_um,2.17513e+06
davos_ctr-eco2-150,bench_switch_idle_cycles,12
davos_ctr-eco2-150,bench_symbol_rate_msps,274.49
davos_ctr-eco2-150,cell_area_um2,489008
davos_ctr-eco2-150,core_area_um2,1.03442e+07
davos_ctr-eco2-150,die_area_um2,1.61909e+07
davos_ctr-eco2-150,excepted_endpoints,808
davos_ctr-eco2-150,exceptions,22
davos_ctr-eco2-150,hold_slack_ns,0.082872
davos_ctr-eco2-150,max_delays_ns,96.6667
davos_ctr-eco2-150,period_ns,6.6667
davos_ctr-eco2-150,power_mw,166.09
davos_ctr-eco2-150,setup_slack_ns,0.336071
davos_ctr-eco2-150,synth_cells,15435
davos_ctr-eco2-150,timed_endpoints,33295
davos_ctr-eco2-150,wire_length_um,2.17513e+06
