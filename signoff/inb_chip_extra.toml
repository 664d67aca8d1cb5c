include = "signoff/inb_chip_design.toml"
name = "inb_chip"

# the extra rules, run once on the release layout in a configuration of their own
[decks]
extra_rules = true
