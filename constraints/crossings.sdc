# Gray write pointers and FIFO words from the interface settle within one core period behind two-flop synchronizers
set_max_delay -ignore_clock_latency -from [get_clocks if_clk] -to [get_clocks core_clk] $core_period
# interface and core clocks are asynchronous, so hold is not timed from interface to core
set_false_path -hold -from [get_clocks if_clk] -to [get_clocks core_clk]
# Gray read pointers and symbol words from the core settle within one core period behind two-flop synchronizers
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks if_clk] $core_period
# core and interface clocks are asynchronous, so hold is not timed from core to interface
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks if_clk]
# the commit toggle and the held configuration from the ring settle within one core period
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] $core_period
# ring and core clocks are asynchronous, so hold is not timed from ring to core
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# the status toggle and the held status from the core settle within one core period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] $core_period
# core and ring clocks are asynchronous, so hold is not timed from core to ring
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# only scan chain 1 passes from interface to ring, through a lockup latch, and is bounded to one interface period
set_max_delay -ignore_clock_latency -from [get_clocks if_clk] -to [get_clocks ring_clk] $if_period
# interface and ring clocks are asynchronous outside scan shift, so hold is not timed from interface to ring
set_false_path -hold -from [get_clocks if_clk] -to [get_clocks ring_clk]
