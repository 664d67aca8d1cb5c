name,figure,value
inb_chip,bench_block_cycles,1124
inb_chip,bench_power_from_ns,1.09708e+06
inb_chip,bench_power_to_ns,1.38108e+06
inb_chip,cell_area_um2,949196
inb_chip,core_area_um2,3.40889e+06
inb_chip,die_area_um2,6.70354e+06
inb_chip,excepted_endpoints,22579
inb_chip,exceptions,26
inb_chip,hold_slack_ns,0.027202
inb_chip,max_delays_ns,168.474
inb_chip,period_ns,8.474
inb_chip,power_mw,37.7002
inb_chip,setup_slack_ns,0.655678
inb_chip,synth_cells,48048
inb_chip,timed_endpoints,59815
inb_chip,wire_length_um,3.29794e+06
