name,figure,value
inb_chip,bench_block_cycles,1124
inb_chip,bench_power_from_ns,1.09708e+06
inb_chip,bench_power_to_ns,1.38108e+06
inb_chip,cell_area_um2,921276
inb_chip,core_area_um2,3.36682e+06
inb_chip,die_area_um2,6.64402e+06
inb_chip,excepted_endpoints,45467
inb_chip,exceptions,34
inb_chip,hold_slack_ns,0.087154
inb_chip,max_delays_ns,168.474
inb_chip,period_ns,8.474
inb_chip,power_mw,28.3786
inb_chip,setup_slack_ns,0.761622
inb_chip,synth_cells,42833
inb_chip,timed_endpoints,79455
inb_chip,wire_length_um,3.3358e+06
inb_chip_135,bench_block_cycles,1121
inb_chip_135,bench_power_from_ns,1.09708e+06
inb_chip_135,bench_power_to_ns,1.37188e+06
inb_chip_135,cell_area_um2,921276
inb_chip_135,core_area_um2,3.36682e+06
inb_chip_135,die_area_um2,6.64402e+06
inb_chip_135,excepted_endpoints,45467
inb_chip_135,exceptions,34
inb_chip_135,hold_slack_ns,0.087154
inb_chip_135,max_delays_ns,167.407
inb_chip_135,period_ns,7.407
inb_chip_135,power_mw,29.6335
inb_chip_135,setup_slack_ns,0.146697
inb_chip_135,synth_cells,42833
inb_chip_135,timed_endpoints,79455
inb_chip_135,wire_length_um,3.3358e+06
inb_chip_eco,bench_block_cycles,1124
inb_chip_eco,bench_power_from_ns,1.09708e+06
inb_chip_eco,bench_power_to_ns,1.38108e+06
inb_chip_eco,cell_area_um2,929114
inb_chip_eco,core_area_um2,3.36682e+06
inb_chip_eco,die_area_um2,6.64402e+06
inb_chip_eco,excepted_endpoints,46269
inb_chip_eco,exceptions,34
inb_chip_eco,hold_slack_ns,0.099515
inb_chip_eco,max_delays_ns,168.474
inb_chip_eco,period_ns,8.474
inb_chip_eco,power_mw,28.1256
inb_chip_eco,setup_slack_ns,0.762467
inb_chip_eco,synth_cells,43785
inb_chip_eco,timed_endpoints,80291
inb_chip_eco,wire_length_um,3.38393e+06
inb_chip_eco_135,bench_block_cycles,1121
inb_chip_eco_135,bench_power_from_ns,1.09708e+06
inb_chip_eco_135,bench_power_to_ns,1.37188e+06
inb_chip_eco_135,cell_area_um2,929114
inb_chip_eco_135,core_area_um2,3.36682e+06
inb_chip_eco_135,die_area_um2,6.64402e+06
inb_chip_eco_135,excepted_endpoints,46269
inb_chip_eco_135,exceptions,34
inb_chip_eco_135,hold_slack_ns,0.099515
inb_chip_eco_135,max_delays_ns,167.407
inb_chip_eco_135,period_ns,7.407
inb_chip_eco_135,power_mw,29.3646
inb_chip_eco_135,setup_slack_ns,0.048306
inb_chip_eco_135,synth_cells,43785
inb_chip_eco_135,timed_endpoints,80291
inb_chip_eco_135,wire_length_um,3.38393e+06
