set core_period 8.474
set if_period 20.0
set ring_period 100.0
set core_setup_uncertainty 0.25
set slow_setup_uncertainty 0.5
source constraints/clocks.sdc
source constraints/ports.sdc

# test_mode and scan_en stay free in layout, so that functional and shift paths are both repaired, and each is bounded to one core period
set_max_delay -ignore_clock_latency -from [get_ports {test_mode scan_en}] $core_period
# test_mode and scan_en are static while the clocks run, so hold is not timed
set_false_path -hold -from [get_ports {test_mode scan_en}]

