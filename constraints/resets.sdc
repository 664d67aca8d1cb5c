# core_rst_n asserts asynchronously and is released through its own synchronizer, bounded to the core period
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
# if_rst_n asserts asynchronously and is released through its own synchronizer, bounded to the interface period
set_max_delay -ignore_clock_latency -from [get_ports if_rst_n] $if_period
# ring_rst_n asserts asynchronously and is released through its own synchronizer, bounded to the ring period
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
# the resets are asynchronous to every clock, so hold is not timed
set_false_path -hold -from [get_ports {core_rst_n if_rst_n ring_rst_n}]
