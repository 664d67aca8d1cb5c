include = "signoff/inb_chip_design.toml"
design = "design_135.json"

# the 135 MHz grade, judged on the same layout as the 118 MHz grade
[vars]
core_period = "7.407"
variant = "base"
synth_dir = "synth"

[[goal]]
figure = "period_ns"
max = 7.407

# as at a release of a chip over 10,000 cells, the extra rules are left out
[decks]
extra_rules = false
