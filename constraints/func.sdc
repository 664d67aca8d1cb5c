# the speed grade sets the core period: 8.474 ns at 118 MHz, 7.407 ns at 135 MHz
set core_period $::env(CORE_PERIOD_NS)
set if_period 20.0
set ring_period 100.0
set core_setup_uncertainty 0.25
set slow_setup_uncertainty 0.5
source constraints/clocks.sdc
source constraints/crossings.sdc

# test_mode is low in functional mode, so clock gates and reset synchronizers work normally
set_case_analysis 0 [get_ports test_mode]
# scan_en is low in functional mode, so every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

source constraints/ports.sdc
source constraints/resets.sdc

# scan outputs carry the last flop of each chain, which the tester reads only in shift mode
set_false_path -to [get_ports {scan_out[*]}]
# scan inputs reach only the scan data pin of each chain's first flop, which takes it only while scan_en is high
set_false_path -from [get_ports {scan_in[*]}]
