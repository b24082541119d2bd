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

# the change that takes release 1.1's routed netlist to the patched RTL's synthesis, checked by simulation
ECO_RELEASE = $(BUILD)/tile/flow/results/asap7/tile/base
ECO_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
# Release 1.1's files are read, never prerequisites, so that make never lays out release 1.1 again here.
$(ECO_BUILD)/netlist/changes.json: $(ECO_BUILD)/tile/synth/1_2_yosys.v eco/netlist_patch.py
	test -f $(ECO_RELEASE)/6_final.v -a -f $(ECO_RELEASE)/6_final.def -a -f $(BUILD)/tile/synth/1_2_yosys.v
	mkdir -p $(@D)
	python3 eco/netlist_patch.py --routed $(ECO_RELEASE)/6_final.v --def $(ECO_RELEASE)/6_final.def \
	  --reference $(BUILD)/tile/synth/1_2_yosys.v --reference-registers $(BUILD)/tile/synth/registers.tsv \
	  --patched $(ECO_BUILD)/tile/synth/1_2_yosys.v --patched-registers $(ECO_BUILD)/tile/synth/registers.tsv \
	  --liberty $(wildcard $(foreach vt,RVT LVT SLVT,$(ECO_LIB_DIR)/asap7sc7p5t_*_$(vt)_TT_*.lib*)) \
	    $(ECO_LIB_DIR)/fakeram_256x64.lib $(CHANNEL_VIEWS)/awg_channel_typical.lib \
	  --netlist $(@D)/renamed.v --out $(@D) > $(@D)/run.log 2>&1 || { tail -n 20 $(@D)/run.log; exit 1; }

eco-netlist: $(ECO_BUILD)/netlist/changes.json

# the same script must refuse a change list with one added cell's input left open
eco-netlist-fault: $(ECO_BUILD)/netlist/changes.json
	! python3 eco/netlist_patch.py --routed $(ECO_RELEASE)/6_final.v --def $(ECO_RELEASE)/6_final.def \
	  --reference $(BUILD)/tile/synth/1_2_yosys.v --reference-registers $(BUILD)/tile/synth/registers.tsv \
	  --patched $(ECO_BUILD)/tile/synth/1_2_yosys.v --patched-registers $(ECO_BUILD)/tile/synth/registers.tsv \
	  --liberty $(wildcard $(foreach vt,RVT LVT SLVT,$(ECO_LIB_DIR)/asap7sc7p5t_*_$(vt)_TT_*.lib*)) \
	    $(ECO_LIB_DIR)/fakeram_256x64.lib $(CHANNEL_VIEWS)/awg_channel_typical.lib \
	  --out $(ECO_BUILD)/netlist_fault --fault > $(ECO_BUILD)/netlist_fault.log 2>&1
	grep -q "left open" $(ECO_BUILD)/netlist_fault.log

.PHONY: eco-netlist eco-netlist-fault

# directed load bridge test across sample and AHB resets: it passes on the patched copy and fails on release 1.1
eco-directed: $(ECO_SRC)/designs/tile.json
	tools/eco_directed.sh $(ECO_SRC) $(ECO_BUILD)/directed_patched

eco-directed-release:
	tools/eco_directed.sh . $(ECO_BUILD)/directed_release_1_1 expect-fail

.PHONY: eco-directed eco-directed-release
