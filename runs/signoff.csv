name,figure,value
tcm_chip,bench_cycles_per_symbol,13.05
tcm_chip,cell_area_um2,719771
tcm_chip,core_area_um2,2.7127e+06
tcm_chip,die_area_um2,5.6169e+06
tcm_chip,excepted_endpoints,1590
tcm_chip,exceptions,17
tcm_chip,hold_slack_ns,0.070415
tcm_chip,max_delays_ns,88.5454
tcm_chip,period_ns,7.2727
tcm_chip,power_mw,41.8905
tcm_chip,setup_slack_ns,0.04121
tcm_chip,synth_cells,31954
tcm_chip,timed_endpoints,51663
tcm_chip,wire_length_um,3.38107e+06
