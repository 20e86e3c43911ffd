# release 1.1: the 1.0 sources with the patches of eco/1v1 applied to a copy

ECO_DIR     = build/eco_1v1
ECO_SRC     = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/1v1/*.patch))

.PHONY: eco-src

eco-src: $(ECO_SRC)/applied $(ECO_DIR)/design.json

$(ECO_SRC)/applied: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tests/unit/*.sv) design.json
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb design.json $(ECO_SRC)/
	cp -r tests/unit $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# the design description of 1.1, with its paths from the project's root
$(ECO_DIR)/design.json: $(ECO_SRC)/applied eco/design.py
	$(PYTHON) eco/design.py $(ECO_SRC)/design.json $(ECO_SRC) > $@
