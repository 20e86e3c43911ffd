# checks of the ECO scripts on the base build's own netlists and layout

ECO_CHECK_DIR ?= build/eco_check

.PHONY: eco-check eco-cones-check eco-cones-same eco-cones-fault eco-layers-check

eco-check: eco-cones-check eco-layers-check

# cone cutting

# The check only has to see a change, so it runs at the script's default of 8192 patterns,
# which takes half the time and memory of the 32768 that an ECO needs to find its cut nets.
ECO_CONES = $(PYTHON) eco/patch_cones.py --liberty $(word 1,$(SLOW_LIB_FILES)) --routed $(RESULTS_DIR)/final.v \
  --hold scan_en=0 scan_mode=0 --inserted 'scan_out*' --width 8192

eco-cones-check: eco-cones-same eco-cones-fault

# the synthesized netlist of the routed RTL adds nothing
eco-cones-same:
	mkdir -p $(ECO_CHECK_DIR)
	$(ECO_CONES) --new $(RESULTS_DIR)/synth.v --output $(ECO_CHECK_DIR)/cones_same.json \
	  --tcl $(ECO_CHECK_DIR)/cones_same.tcl > $(ECO_CHECK_DIR)/cones_same.rpt
	grep -q '^0 new registers, 0 changed ends, 0 gates in their cones, 0 cut nets$$' $(ECO_CHECK_DIR)/cones_same.rpt
	$(PYTHON) -c 'import json, sys; patch = json.load(open(sys.argv[1])); sys.exit(any(patch[key] for key in ("flops", "rewires", "gates")))' \
	  $(ECO_CHECK_DIR)/cones_same.json

# one flop renamed, and another one's input moved to a register, must show as new and changed
eco-cones-fault:
	mkdir -p $(ECO_CHECK_DIR)
	sed -e 's/^\(  sg13g2_[a-z0-9_]* \\u_regs\.u_apb\.irq_enable\)\[1\]\$$/\1_copy[1]$$/' \
	  -e '/ \\u_regs\.u_apb\.prdata\[0\]\$$/,/;/s/\.D([^)]*)/.D(\\u_regs.u_apb.irq_enable[0] )/' \
	  $(RESULTS_DIR)/synth.v > $(ECO_CHECK_DIR)/cones_fault.v
	$(ECO_CONES) --new $(ECO_CHECK_DIR)/cones_fault.v --output $(ECO_CHECK_DIR)/cones_fault.json \
	  --tcl $(ECO_CHECK_DIR)/cones_fault.tcl > $(ECO_CHECK_DIR)/cones_fault.rpt
	grep -q '^new register u_regs\.u_apb\.irq_enable_copy\[1\]$$' $(ECO_CHECK_DIR)/cones_fault.rpt
	grep -q '^changed register u_regs\.u_apb\.prdata\[0\] pin D$$' $(ECO_CHECK_DIR)/cones_fault.rpt

# layer comparison

# The layout against itself must pass with no layer allowed to differ. A copy with one added
# Metal2 square must fail on Metal2 alone, and a cut file must fail as unreadable.
eco-layers-check:
	mkdir -p $(ECO_CHECK_DIR)
	$(PYTHON) eco/compare_layers.py $(GDS) $(GDS) --threads $(THREADS) > $(ECO_CHECK_DIR)/layers_same.rpt
	grep -q '^0 of [0-9]* layers differ: none$$' $(ECO_CHECK_DIR)/layers_same.rpt

	$(PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); top = layout.top_cell(); \
	  outline = top.bbox(); top.shapes(layout.layer(10, 0)).insert(db.Box(outline.left + 2000, outline.bottom + 2000, \
	  outline.left + 2400, outline.bottom + 2400)); layout.write(sys.argv[2])' $(GDS) $(ECO_CHECK_DIR)/layers_metal2.gds
	! $(PYTHON) eco/compare_layers.py $(GDS) $(ECO_CHECK_DIR)/layers_metal2.gds --threads $(THREADS) \
	  > $(ECO_CHECK_DIR)/layers_metal2.rpt
	grep -q '^ *Metal2\.0 .* not allowed$$' $(ECO_CHECK_DIR)/layers_metal2.rpt
	grep -q '^1 of [0-9]* layers differ: Metal2\.0$$' $(ECO_CHECK_DIR)/layers_metal2.rpt

	head -c 100000 $(GDS) > $(ECO_CHECK_DIR)/layers_cut.gds
	! $(PYTHON) eco/compare_layers.py $(GDS) $(ECO_CHECK_DIR)/layers_cut.gds > $(ECO_CHECK_DIR)/layers_cut.rpt
	grep -q "can't be read" $(ECO_CHECK_DIR)/layers_cut.rpt
