include = "signoff/inb_chip_design.toml"
design = "design.json"

# the 118 MHz grade
[vars]
core_period = "8.474"
variant = "base"
synth_dir = "synth"

# as at a release of a chip over 10,000 cells, the extra rules are left out
[decks]
extra_rules = false
