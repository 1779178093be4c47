name,figure,value
tcm_chip,bench_cycles_per_symbol,13.05
tcm_chip,cell_area_um2,718541
tcm_chip,core_area_um2,2.61478e+06
tcm_chip,die_area_um2,5.47654e+06
tcm_chip,excepted_endpoints,1646
tcm_chip,exceptions,18
tcm_chip,hold_slack_ns,0.078142
tcm_chip,max_delays_ns,98.4
tcm_chip,period_ns,7.2727
tcm_chip,power_mw,42.237
tcm_chip,setup_slack_ns,0.103466
tcm_chip,synth_cells,31954
tcm_chip,timed_endpoints,51663
tcm_chip,wire_length_um,3.36591e+06
tcm_chip_acs8,bench_cycles_per_symbol,7.191
tcm_chip_acs8,cell_area_um2,828711
tcm_chip_acs8,core_area_um2,2.78532e+06
tcm_chip_acs8,die_area_um2,5.71688e+06
tcm_chip_acs8,excepted_endpoints,1650
tcm_chip_acs8,exceptions,19
tcm_chip_acs8,hold_slack_ns,0.058157
tcm_chip_acs8,max_delays_ns,98.4
tcm_chip_acs8,period_ns,7.2727
tcm_chip_acs8,power_mw,52.1482
tcm_chip_acs8,setup_slack_ns,0.041533
tcm_chip_acs8,synth_cells,40300
tcm_chip_acs8,timed_endpoints,53923
tcm_chip_acs8,wire_length_um,3.86262e+06
tcm_chip_eco1,bench_cycles_per_symbol,13.05
tcm_chip_eco1,cell_area_um2,719108
tcm_chip_eco1,core_area_um2,2.61478e+06
tcm_chip_eco1,die_area_um2,5.47654e+06
tcm_chip_eco1,excepted_endpoints,1654
tcm_chip_eco1,exceptions,18
tcm_chip_eco1,hold_slack_ns,0.078149
tcm_chip_eco1,max_delays_ns,98.4
tcm_chip_eco1,period_ns,7.2727
tcm_chip_eco1,power_mw,42.2723
tcm_chip_eco1,setup_slack_ns,0.103469
tcm_chip_eco1,synth_cells,31928
tcm_chip_eco1,timed_endpoints,51679
tcm_chip_eco1,wire_length_um,3.37599e+06
