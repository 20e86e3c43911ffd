include = ["signoff/lct_tuner.limits.toml", "signoff/lct_tuner.sources.toml", "signoff/lct_tuner.design.toml"]
name = "lct_tuner"

# release 1.6 against the layout of release 1.5, which it replaces at the chip
design = "design.json"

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

# The block is placed and routed anew, so only what the chip sees is held: the outline, the
# ports with their pin shapes, layers and order, and the TopMetal1 straps with their vias, which
# the chip's TopMetal2 grid meets.
[frozen]
start = "build/release_1v5/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.6 replaces release 1.5 at the chip with no change there"
