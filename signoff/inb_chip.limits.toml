kind = "block"
kit = "ihp-sg13g2"

# twice the planned 31,000 cells
cells = 62000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# 2% per rail at 1.25 times peak-workload power is 1.6% at the workload's own power
[limits]
ir_drop_pct = 1.6

# the part runs hot, so power and drop are taken at the slow corner
[power]
corner = "slow_1p08V_125C"

# layers Metal1 to TopMetal2, the supply grid on Metal5, TopMetal1 and TopMetal2; the chip's ports are
# its bond pads on TopMetal2
[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[decks]
density = true

# clocks; the tester's 25 MHz clock times both scan shift and scan capture
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "if_clk"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.5]

# port budgets at the chip pins
[[timing.port]]
name = "smp_*"
modes = ["func", "bist"]
input_ns = [2.0, 13.0]
output_ns = [0.0, 13.0]
against = "pin"

[[timing.port]]
name = "mdm_*"
modes = ["func", "bist"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
against = "pin"

[[timing.port]]
name = "ring_*"
modes = ["func", "bist"]
input_ns = [0.0, 50.0]
output_ns = [0.0, 50.0]
against = "pin"

# a block with three iterations, in core cycles, from the workload run's FIGURE block_cycles
[[goal]]
figure = "bench_block_cycles"
max = 1150

# a square core at 52% utilization around the frozen netlist's cells and macros (about 1,789,500 um2),
# inside the pad ring of 76 pads
[[goal]]
figure = "die_area_um2"
max = 6745000
