include = ["signoff/lct_tuner.toml"]
name = "lct_tuner"

# the kit's extra rules, which the whole run leaves out above 10,000 cells
[decks]
extra_rules = true
