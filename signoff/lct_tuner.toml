include = ["signoff/lct_tuner.limits.toml", "signoff/lct_tuner.sources.toml", "signoff/lct_tuner.design.toml"]

# release 1.3
design = "design.json"

# A release leaves the kit's extra DRC rules out above 10,000 cells, and they are the longest
# part of a run at this size, so lct_tuner_drc_extra.toml runs them on their own.
[decks]
extra_rules = false

[files]
synth = "build/lct_tuner/synth.v"
def = "build/lct_tuner/final.def"
gds = "build/lct_tuner/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
