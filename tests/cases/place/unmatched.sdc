source constraints/flow.sdc

# a strobe that the sample port does not have
set_input_delay 2.0 -clock if_clk [get_ports smp_strobe]
