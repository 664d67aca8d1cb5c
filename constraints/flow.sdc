# the speed grade sets the core period: 8.474 ns at 118 MHz, 7.407 ns at 135 MHz
set core_period $::env(CORE_PERIOD_NS)
set if_period 20.0
set ring_period 100.0
set core_setup_uncertainty 0.25
set slow_setup_uncertainty 0.5
source constraints/clocks.sdc
source constraints/crossings.sdc

# test_mode is low in functional mode and memory BIST, the two modes at full clock rate. Shift holds it high at
# 40 ns, where its reset bypass and forced clock gates are timed by sign-off only
set_case_analysis 0 [get_ports test_mode]

source constraints/ports.sdc
source constraints/resets.sdc

# scan_en stays free in layout, so that functional and shift paths are both repaired, and is bounded to one core period
set_max_delay -ignore_clock_latency -from [get_ports scan_en] $core_period
# scan_en is static while the clocks run, so hold is not timed
set_false_path -hold -from [get_ports scan_en]

# scan_in is timed here at the functional core clock, so the tester's budget is cut to fit one core period
set_input_delay {*}$core_edge -max 2.0 [get_ports {scan_in[*]}]

# scan outputs carry the last flop of each chain, which the tester reads only in shift mode
set_false_path -to [get_ports {scan_out[*]}]
