include = "signoff/inb_chip_design.toml"
design = "$build/eco/design.json"

# The ECO of release 1.4 at the 118 MHz grade: release 1.3.1's routed chip with every clock gate's test enable
# moved from test_mode to scan_en in metal alone (make eco). Its RTL is release 1.3.1's with the patches of
# eco/ applied (make eco-rtl), and its netlist for equivalence comes from that RTL.
[vars]
core_period = "8.474"
variant = "eco"
synth_dir = "eco/synth"

# as at a release of a chip over 10,000 cells, the extra rules are left out
[decks]
extra_rules = false

# Against release 1.3.1's final layout, rebuilt by make. The change may use Via1 to Metal4, because branches of
# the test_mode tree reach their pins by via stacks from Metal4; every layer above is held. Metal1 is not listed,
# because this check counts each new Via1 there, though its plate lies inside a cell's pin; make check-eco-stream
# shows the Metal1 mask unchanged.
[frozen]
start = "$build/flow/results/ihp-sg13g2/inb_chip/base/6_final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only ECO: only the wires of the nets that the clock gates' test enable leaves or joins may change"

# no cell changes, and only the six test_mode nets that lose pins and the seventeen scan_en nets that gain them
# are routed again
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 23
