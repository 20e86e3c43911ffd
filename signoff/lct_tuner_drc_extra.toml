include = ["signoff/lct_tuner.limits.toml", "signoff/lct_tuner.sources.toml", "signoff/lct_tuner.design.toml"]
name = "lct_tuner"

[decks]
extra_rules = true
