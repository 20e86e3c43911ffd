include = ["signoff/lct_tuner.limits.toml", "signoff/lct_tuner.sources.toml", "signoff/lct_tuner.design.toml"]

# A release leaves the kit's extra DRC rules out above 10,000 cells, and they are the longest
# part of a run at this size, so lct_tuner_drc_extra.toml runs them on their own.
[decks]
extra_rules = false
