set core_period 8.474
set if_period 20.0
set ring_period 100.0
set core_setup_uncertainty 0.25
set slow_setup_uncertainty 0.5
source constraints/clocks.sdc
source constraints/crossings.sdc
source constraints/ports.sdc

# test_mode and scan_en stay free in layout, so that functional and shift paths are both repaired, and each is bounded to one core period
set_max_delay -ignore_clock_latency -from [get_ports {test_mode scan_en}] $core_period
# test_mode and scan_en are static while the clocks run, so hold is not timed
set_false_path -hold -from [get_ports {test_mode scan_en}]

# scan_in is timed here at the functional core clock, so the tester's budget is cut to fit one core period
set_input_delay {*}$core_edge -max 2.0 [get_ports {scan_in[*]}]

# scan outputs carry the last flop of each chain, which the tester reads only in shift mode
set_false_path -to [get_ports {scan_out[*]}]
