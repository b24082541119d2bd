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

# own checks on the ECO'd tile, with release 1.1's channel; each runs, and the last line counts them
ECO_FINAL ?= $(BUILD)/eco/tile/repair
ECO_SIGNOFF_REPORT ?= $(BUILD)/signoff/tile_eco/report.json
ECO_CHECK_VARS = GATE_TILE_NETLIST=$(ECO_FINAL)/6_final.v GATE_BUILD=$(ECO_BUILD)/gate_checks \
  FLAT_TILE_NETLIST=$(ECO_FINAL)/6_final.v FLAT_TILE_SPEF=$(ECO_FINAL)/6_final.spef FLAT_BUILD=$(ECO_BUILD)/flat \
  tile_FINAL_DEF=$(ECO_FINAL)/6_final.def TILE_SIGNOFF_REPORT=$(ECO_SIGNOFF_REPORT) \
  FEEDBACK_LOG=$(dir $(ECO_SIGNOFF_REPORT))bench/run.test=feedback,seed=1.log PHYS_BUILD=$(ECO_BUILD)/phys \
  ECO_CHECK=$(ECO_FINAL)
ECO_OWN_CHECKS = eco-wiring scan-flush xprop-final divider-phase-final physical slvt-tile-eco flat-timing clock-report

slvt-tile-eco:
	python3 scripts/check_slvt.py --def $(ECO_FINAL)/6_final.def

eco-checks:
	@passed=0; failed=0; \
	for check in $(ECO_OWN_CHECKS); do \
	  echo "=== $$check (ECO'd tile)"; \
	  if $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED: $$check"; fi; \
	done; \
	echo "ECO'd tile: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: slvt-tile-eco eco-checks

# the frozen check's except list of sign-off tile_eco must name exactly the cells that the change list removes,
# and the comparison must fail on a change list that removes one cell more
eco-frozen-list: $(ECO_BUILD)/netlist/changes.json
	python3 scripts/eco_frozen_except.py --changes $< --check
	mkdir -p $(ECO_BUILD)/checks
	python3 -c "import json; d = json.load(open('$<')); d['remove'].append('_0_'); json.dump(d, open('$(ECO_BUILD)/checks/changes_extra.json', 'w'))"
	! python3 scripts/eco_frozen_except.py --changes $(ECO_BUILD)/checks/changes_extra.json --check > $(ECO_BUILD)/checks/frozen_list_fault.log
	grep -q "^FAIL removed cell _0_ is not listed" $(ECO_BUILD)/checks/frozen_list_fault.log

.PHONY: eco-frozen-list

# sign-off's parasitics of the ECO'd layout before its timing repair, which the repair sessions read
$(ECO_BUILD)/signoff_base/parasitics/SS.spef $(ECO_BUILD)/signoff_base/parasitics/FF.spef &: $(BUILD)/eco/tile/base/6_final.gds
	signoff run signoff/tile_eco.toml -D eco=base --only parasitics --out $(ECO_BUILD)/signoff_base
	test -f $(ECO_BUILD)/signoff_base/parasitics/SS.spef -a -f $(ECO_BUILD)/signoff_base/parasitics/FF.spef
