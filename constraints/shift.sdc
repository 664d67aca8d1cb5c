set core_period 40.0
set if_period 40.0
set ring_period 40.0
set core_setup_uncertainty 0.5
set slow_setup_uncertainty 0.5
source constraints/clocks.sdc

# The tester pulses all three clocks from one edge at the shift period, so they are timed as one synchronous
# set. No crossing exception applies, and setup and hold are timed through each lockup latch of chain 1.

# test_mode is high in shift mode, so clock gates are forced on and reset synchronizers are bypassed
set_case_analysis 1 [get_ports test_mode]
# scan_en is high in shift mode, so every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

source constraints/ports.sdc

