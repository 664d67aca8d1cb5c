include = "signoff/inb_chip_design.toml"

# as at a release of a chip over 10,000 cells, the extra rules are left out
[decks]
extra_rules = false
