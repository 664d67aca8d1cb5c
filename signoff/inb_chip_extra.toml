include = "signoff/inb_chip_design.toml"
name = "inb_chip"
design = "design.json"

[vars]
core_period = "8.474"
variant = "base"
synth_dir = "synth"

# the extra rules, run once on the release layout in a configuration of their own
[decks]
extra_rules = true
