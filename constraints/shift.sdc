set core_period 40.0
set if_period 40.0
set ring_period 40.0
set core_setup_uncertainty 0.5
set slow_setup_uncertainty 0.5
source constraints/clocks.sdc

# The tester pulses all three clocks from one edge at the shift period, so they are timed as one synchronous
# set, and setup and hold are timed through the lockup latches where chain 1 passes from core to interface and
# from interface to ring. The other directions carry only functional crossings, whose flops take their scan
# input while scan_en is high and whose macros belong to no chain.
# no chain passes from interface to core, so hold is not timed there
set_false_path -hold -from [get_clocks if_clk] -to [get_clocks core_clk]
# no chain passes from ring to core, so hold is not timed there
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# no chain passes from core to ring, so hold is not timed there
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# test_mode is high in shift mode, so reset synchronizers are bypassed
set_case_analysis 1 [get_ports test_mode]
# scan_en is high in shift mode, so every scan flop takes its scan input and every clock gate is on
set_case_analysis 1 [get_ports scan_en]

source constraints/ports.sdc
source constraints/resets.sdc

