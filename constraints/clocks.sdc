create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name if_clk -period $if_period [get_ports if_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# uncertainty
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup $slow_setup_uncertainty [get_clocks {if_clk ring_clk}]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_max_fanout 8 [current_design]

# crossings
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
# the tester drives interface and ring clocks from separate pins, so hold is not timed between them
set_false_path -hold -from [get_clocks if_clk] -to [get_clocks ring_clk]
