include = ["signoff/lct_tuner.limits.toml", "signoff/lct_tuner.sources.toml", "signoff/lct_tuner.design.toml"]
name = "lct_tuner"

# release 1.1: the 1.0 layout with the REJECTED interrupt and the ADC window in metal only
design = "build/eco_1v1/design.json"

[decks]
extra_rules = false

[files]
synth = "build/lct_tuner_1v1/synth.v"
def = "build/lct_tuner_1v1/final.def"
gds = "build/lct_tuner_1v1/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/func_1v1.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Every base layer, cell, pin, the clock tree and the grid's layers stay as in 1.0. The five spare flops that hold
# the new registers join the nearest leaf of their clock's tree, so they are new sinks of it.
[frozen]
start = "build/lct_tuner/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_apb_00_flop_1", "spare_apb_03_flop_0", "spare_apb_04_flop_0", "spare_sequencer_01_flop_0",
          "spare_sequencer_01_flop_1"]
reason = "spare flops of the APB and sequencer groups that hold the REJECTED interrupt's five registers, clocked from the nearest leaf of pclk, clk_core and clk_div4"
