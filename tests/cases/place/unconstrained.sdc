set core_period 8.474
set if_period 20.0
set ring_period 100.0
set core_setup_uncertainty 0.25
set slow_setup_uncertainty 0.5

# clocks without any port budget
source constraints/clocks.sdc
