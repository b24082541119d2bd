# Release 1.2's load bridge change, made as an ECO on release 1.1's routed tile. The RTL and bench of release 1.1
# stay as they are; the change is a patch applied to a copy of them in the build folder.
ECO_BUILD = $(BUILD)/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = eco/load_bridge_answer.patch

# patched copy of the RTL, bench and tests, with its design description
$(ECO_SRC)/designs/tile.json: $(ECO_PATCHES) designs/tile.json scripts/eco_design.py $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/designs
	cp -r rtl tb tests $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/eco_design.py --design designs/tile.json --copy $(ECO_SRC) --out $@

eco-src: $(ECO_SRC)/designs/tile.json

.PHONY: eco-src

eco_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_SRC)/designs/tile.json'))['files']))")

# four-state reset check and divider phase on the patched RTL
eco-xprop: $(ECO_SRC)/designs/tile.json
	XPROP_DESIGN=$< XPROP_THREADS=$(XPROP_THREADS) tools/xprop.sh $(ECO_BUILD)/xprop_rtl

eco-divider-phase: $(ECO_SRC)/designs/tile.json
	scripts/divider_phase.sh $(ECO_BUILD)/divider_phase $(eco_files)

# function checks of sign-off on the patched copy
eco-bench: $(ECO_SRC)/designs/tile.json
	signoff run signoff/tile_eco.toml --only lock,design,bench,coverage,mutants

.PHONY: eco-xprop eco-divider-phase eco-bench
