name,figure,value
inb_chip,bench_block_cycles,1124
inb_chip,bench_power_from_ns,1.09708e+06
inb_chip,bench_power_to_ns,1.38108e+06
inb_chip,cell_area_um2,946710
inb_chip,core_area_um2,3.41943e+06
inb_chip,die_area_um2,6.71349e+06
inb_chip,excepted_endpoints,53274
inb_chip,exceptions,34
inb_chip,hold_slack_ns,0.034241
inb_chip,max_delays_ns,168.474
inb_chip,period_ns,8.474
inb_chip,power_mw,38.3692
inb_chip,setup_slack_ns,0.70176
inb_chip,synth_cells,48127
inb_chip,timed_endpoints,79939
inb_chip,wire_length_um,3.40928e+06
