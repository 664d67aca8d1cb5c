name,figure,value
inb_chip,bench_block_cycles,1124
inb_chip,bench_power_from_ns,1.09708e+06
inb_chip,bench_power_to_ns,1.38108e+06
inb_chip,cell_area_um2,923658
inb_chip,core_area_um2,3.32413e+06
inb_chip,die_area_um2,6.5823e+06
inb_chip,excepted_endpoints,46258
inb_chip,exceptions,34
inb_chip,hold_slack_ns,0.036638
inb_chip,max_delays_ns,168.474
inb_chip,period_ns,8.474
inb_chip,power_mw,28.4273
inb_chip,setup_slack_ns,0.709548
inb_chip,synth_cells,43528
inb_chip,timed_endpoints,80279
inb_chip,wire_length_um,3.39485e+06
