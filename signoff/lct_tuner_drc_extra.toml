include = ["signoff/lct_tuner.limits.toml", "signoff/lct_tuner.sources.toml", "signoff/lct_tuner.design.toml"]
name = "lct_tuner"

# release 1.3
design = "design.json"

[decks]
extra_rules = true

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
