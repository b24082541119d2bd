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
# release 1.2's answers stop at the edge that samples rst_n low, one edge before release 1.3's
eco-directed: $(ECO_SRC)/designs/tile.json
	ECO_DIRECTED_PLUSARGS=+cutoff_edge=0 tools/eco_directed.sh $(ECO_SRC) $(ECO_BUILD)/directed_patched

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

# hand-off of the ECO'd tile beside release 1.1's channel
# The file set, manifest and checks of release 1.1's hand-off, from the repaired layout and its views (eco-views).
# The channel's files are copied from release 1.1's hand-off and its SDCs made again; the manifest fails unless
# every channel row is release 1.1's. Release 1.1's files are read, never prerequisites.
ECO_TILE_VIEWS = $(ECO_BUILD)/tile/views
ECO_HANDOFF = $(ECO_BUILD)/handoff
ECO_HANDOFF_WORK = $(ECO_BUILD)/handoff_work
ECO_HANDOFF_CHECK = $(ECO_BUILD)/handoff_check
ECO_HANDOFF_RELEASE = $(BUILD)/handoff
ECO_HANDOFF_REVISION ?=

eco_handoff_level = $(addprefix $(ECO_HANDOFF)/$(1)/,6_final.odb 6_final.def 6_final.gds 6_final.v $(2).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib $(2)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(mode)_$(corner).sdc)))
ECO_HANDOFF_CHANNEL = $(call eco_handoff_level,channel,awg_channel)
ECO_HANDOFF_TILE = $(call eco_handoff_level,tile,gittern_tile)

$(filter-out %.sdc,$(ECO_HANDOFF_CHANNEL)):
	test -f $(ECO_HANDOFF_RELEASE)/manifest.tsv
	mkdir -p $(@D)
	cp $(ECO_HANDOFF_RELEASE)/channel/$(@F) $@

$(addprefix $(ECO_HANDOFF)/tile/,6_final.odb 6_final.def 6_final.gds 6_final.v): $(ECO_FINAL)/6_final.gds
	mkdir -p $(@D)
	cp $(ECO_FINAL)/$(@F) $@

$(ECO_HANDOFF)/tile/gittern_tile.lef: $(ECO_TILE_VIEWS)/gittern_tile_fast.lib
	$(if $(filter 6_final,$(CHANNEL_VIEW_SOURCE)),,$(error views for hand-off come from 6_final, not $(CHANNEL_VIEW_SOURCE)))
	mkdir -p $(@D)
	cp $(ECO_TILE_VIEWS)/$(@F) $@

$(ECO_HANDOFF)/tile/gittern_tile_%.lib: $(ECO_TILE_VIEWS)/gittern_tile_fast.lib scripts/liberty_ocv.py
	$(if $(filter 6_final,$(CHANNEL_VIEW_SOURCE)),,$(error views for hand-off come from 6_final, not $(CHANNEL_VIEW_SOURCE)))
	mkdir -p $(@D)
	python3 scripts/liberty_ocv.py --liberty $(ECO_TILE_VIEWS)/$(@F) --out $@.part --early $(HANDOFF_EARLY) --late $(HANDOFF_LATE)
	mv $@.part $@

$(ECO_HANDOFF)/tile/gittern_tile_%.spef: $(ECO_FINAL)/6_final.gds $(HANDOFF_RC_RULES)
	test "$$(grep -c '^DensityModel' $(HANDOFF_RC_RULES))" -eq 1
	grep -q '^\*DESIGN "gittern_tile"' $(ECO_FINAL)/6_final.spef
	mkdir -p $(@D)
	cp $(ECO_FINAL)/6_final.spef $@

# stand-alone constraints of each level, mode and corner, as release 1.1's hand-off makes them
eco_handoff_lefs_channel = $(LAYOUT_LEFS)
eco_handoff_lefs_tile = $(LAYOUT_LEFS) $(ECO_HANDOFF)/channel/awg_channel.lef
eco_handoff_sdc_env = HANDOFF_DESIGN=$(handoff_design_$(1)) HANDOFF_CORNER=$(2) HANDOFF_LIB_DIR=$(FLAT_LIB_DIR) \
  HANDOFF_LEFS="$(foreach lef,$(eco_handoff_lefs_$(1)),$(abspath $(lef)))" \
  HANDOFF_NETLIST=$(abspath $(ECO_HANDOFF)/$(1)/6_final.v) \
  HANDOFF_SPEF=$(abspath $(ECO_HANDOFF)/$(1)/$(handoff_design_$(1))_$(2).spef)

define eco_handoff_sdc
$(ECO_HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: constraints/$(1)_$(2).sdc scripts/handoff_sdc.tcl $(ECO_HANDOFF)/$(1)/6_final.v \
  $(ECO_HANDOFF)/$(1)/$(handoff_design_$(1))_$(3).spef $(if $(filter tile,$(1)),$(ECO_HANDOFF)/channel/awg_channel.lef)
	mkdir -p $$(@D) $(ECO_HANDOFF_WORK)/sdc
	$(call eco_handoff_sdc_env,$(1),$(3)) HANDOFF_SIDE=project HANDOFF_PROJECT_SDC=$$(abspath $$<) \
	  HANDOFF_HELPER=$(HANDOFF_HELPER) HANDOFF_SDC=$$(abspath $$@) \
	  HANDOFF_TABLE=$(abspath $(ECO_HANDOFF_WORK))/sdc/$(1)_$(2)_$(3)_project.tsv \
	  $(if $(filter tile,$(1)),HANDOFF_PARTITION_LIBERTY=$(abspath $(CHANNEL_VIEWS))/awg_channel_$(3).lib HANDOFF_UNDERATED=awg_channel) \
	  $(HANDOFF_OPENROAD) -no_splash -threads $(FLAT_THREADS) -exit scripts/handoff_sdc.tcl \
	  > $(ECO_HANDOFF_WORK)/sdc/$(1)_$(2)_$(3)_project.log 2>&1; status=$$$$?; \
	  grep -E '^(FAIL|Error|handoff sdc)' $(ECO_HANDOFF_WORK)/sdc/$(1)_$(2)_$(3)_project.log; \
	  test $$$$status -eq 0 && grep -q '^handoff sdc project .*: PASS$$$$' $(ECO_HANDOFF_WORK)/sdc/$(1)_$(2)_$(3)_project.log
	test -s $$@
endef
$(foreach level,channel tile,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call eco_handoff_sdc,$(level),$(mode),$(corner))))))

# per-domain clock report of the flat ECO'd tile with release 1.1's channel, as release 1.1's hand-off gives it
ECO_HANDOFF_CLOCKS = $(ECO_HANDOFF)/tile/clocks/summary.txt \
  $(foreach corner,$(FLAT_CLOCK_CORNERS),$(addprefix $(ECO_HANDOFF)/tile/clocks/$(corner),.txt .csv _crossings.csv))

$(ECO_HANDOFF)/tile/clocks/summary.txt: $(ECO_FINAL)/6_final.gds scripts/clock_report.tcl scripts/flat_load.tcl
	test -f $(FLAT_CHANNEL_NETLIST) -a -f $(FLAT_CHANNEL_SPEF)
	rm -rf $(ECO_HANDOFF_WORK)/flat/clocks $(@D)
	$(MAKE) --no-print-directory clock-report FLAT_BUILD=$(ECO_HANDOFF_WORK)/flat \
	  FLAT_TILE_NETLIST=$(ECO_FINAL)/6_final.v FLAT_TILE_SPEF=$(ECO_FINAL)/6_final.spef || true
	mkdir -p $(@D)
	for corner in $(FLAT_CLOCK_CORNERS); do \
	  tail -n 1 $(ECO_HANDOFF_WORK)/flat/clocks/$$corner.txt | grep -E "^clocks $$corner: .*: (PASS|FAIL \([0-9]+ items\))$$" \
	    || { echo "FAIL clock report of $$corner did not finish"; exit 1; }; \
	  cp $(ECO_HANDOFF_WORK)/flat/clocks/$$corner.txt $(ECO_HANDOFF_WORK)/flat/clocks/$$corner.csv \
	    $(ECO_HANDOFF_WORK)/flat/clocks/$${corner}_crossings.csv $(@D)/; \
	done
	for corner in $(FLAT_CLOCK_CORNERS); do tail -n 1 $(@D)/$$corner.txt; done > $@.part
	mv $@.part $@

$(filter-out %/summary.txt,$(ECO_HANDOFF_CLOCKS)): $(ECO_HANDOFF)/tile/clocks/summary.txt

ECO_HANDOFF_CLOCK_SCRIPTS = $(patsubst flow/%,$(ECO_HANDOFF)/clock_scripts/%,$(wildcard flow/clock_*.tcl) flow/tile/clock_taps.tcl)

$(ECO_HANDOFF)/clock_scripts/%.tcl: flow/%.tcl
	mkdir -p $(@D)
	cp $< $@

ECO_HANDOFF_FILES = $(ECO_HANDOFF_CHANNEL) $(ECO_HANDOFF_TILE) $(ECO_HANDOFF_CLOCKS) $(ECO_HANDOFF_CLOCK_SCRIPTS)

# The ECO'd layout is newer than release 1.1's tile and channel, and its views than the channel's. Release 1.1's own
# order was checked when its hand-off was made; a copied build can give its files one time, which -nt fails.
eco_handoff_order = $(ECO_FINAL)/6_final.gds:$(call results,tile)/6_final.odb \
  $(ECO_FINAL)/6_final.gds:$(call results,channel)/6_final.gds \
  $(ECO_TILE_VIEWS)/gittern_tile_fast.lib:$(CHANNEL_VIEWS)/awg_channel_fast.lib

# eco_handoff_channel_rows: commands to run before failing
eco_handoff_channel_rows = mkdir -p $(ECO_HANDOFF_WORK); \
  grep '^channel/' $(ECO_HANDOFF)/manifest.tsv > $(ECO_HANDOFF_WORK)/channel_rows.tsv \
  && grep '^channel/' $(ECO_HANDOFF_RELEASE)/manifest.tsv | diff - $(ECO_HANDOFF_WORK)/channel_rows.tsv \
  && test "$$(wc -l < $(ECO_HANDOFF_WORK)/channel_rows.tsv)" -eq $(words $(ECO_HANDOFF_CHANNEL)) \
  || { echo "FAIL the channel's files are not those of release 1.1's hand-off"; $(1) exit 1; }

$(ECO_HANDOFF)/manifest.tsv: $(ECO_HANDOFF_FILES) scripts/handoff_manifest.py
	for pair in $(eco_handoff_order); do \
	  test $${pair%%:*} -nt $${pair##*:} || { echo "FAIL $${pair%%:*} is older than $${pair##*:}"; exit 1; }; \
	done
	python3 scripts/handoff_manifest.py --root $(ECO_HANDOFF) --out $@ --revision "$(ECO_HANDOFF_REVISION)" \
	  $(patsubst $(ECO_HANDOFF)/%,%,$(ECO_HANDOFF_FILES))
	$(call eco_handoff_channel_rows,rm -f $@;)

.PHONY: eco-handoff eco-handoff-check eco-handoff-check-layout eco-handoff-check-sdc eco-handoff-check-liberty
eco-handoff: $(ECO_HANDOFF)/manifest.tsv
	$(call eco_handoff_channel_rows)

# release 1.1's hand-off checks on the ECO'd hand-off
eco-handoff-check: eco-handoff-check-layout eco-handoff-check-sdc eco-handoff-check-liberty

eco-handoff-check-layout: $(ECO_HANDOFF)/manifest.tsv
	mkdir -p $(ECO_HANDOFF_CHECK)
	$(handoff_layout) --lef $(ECO_HANDOFF)/channel/awg_channel.lef --gds $(ECO_HANDOFF)/channel/6_final.gds \
	  > $(ECO_HANDOFF_CHECK)/layout_channel.log 2>&1; status=$$?; cat $(ECO_HANDOFF_CHECK)/layout_channel.log; \
	  test $$status -eq 0 && tail -n 1 $(ECO_HANDOFF_CHECK)/layout_channel.log | grep -q ': PASS$$'
	$(handoff_layout) --lef $(ECO_HANDOFF)/tile/gittern_tile.lef --gds $(ECO_HANDOFF)/tile/6_final.gds \
	  --partition awg_channel=$(ECO_HANDOFF)/channel/6_final.gds:4 \
	  > $(ECO_HANDOFF_CHECK)/layout_tile.log 2>&1; status=$$?; cat $(ECO_HANDOFF_CHECK)/layout_tile.log; \
	  test $$status -eq 0 && tail -n 1 $(ECO_HANDOFF_CHECK)/layout_tile.log | grep -q ': PASS$$'

# eco_handoff_sdc_check: level, mode, corner, hand-off SDC, stem of the outputs
eco_handoff_sdc_check = rm -f $(5).tsv $(5).txt; $(call eco_handoff_sdc_env,$(1),$(3)) HANDOFF_SIDE=handoff \
  HANDOFF_SDC=$(abspath $(4)) HANDOFF_TABLE=$(abspath $(5)).tsv \
  $(if $(filter tile,$(1)),HANDOFF_PARTITION_LIBERTY=$(abspath $(ECO_HANDOFF))/channel/awg_channel_$(3).lib) \
  $(HANDOFF_OPENROAD) -no_splash -threads $(FLAT_THREADS) -exit scripts/handoff_sdc.tcl > $(5).log 2>&1; \
  grep -E '^(FAIL|Error|handoff sdc)' $(5).log; grep -q '^handoff sdc handoff .*: PASS$$' $(5).log && \
  python3 scripts/check_handoff_sdc.py compare --project $(ECO_HANDOFF_WORK)/sdc/$(1)_$(2)_$(3)_project.tsv \
    --handoff $(5).tsv --corner $(3) --tolerance $(HANDOFF_SDC_TOLERANCE) --report $(5).txt > /dev/null; \
  status=$$?; tail -n 1 $(5).txt; test $$status -eq 0

eco-handoff-check-sdc: $(ECO_HANDOFF)/manifest.tsv
	mkdir -p $(ECO_HANDOFF_CHECK)/sdc_views
	@failed=0; \
	for level in channel tile; do for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  $(MAKE) --no-print-directory eco-handoff-sdc-$$level-$$mode-$$corner || failed=1; \
	done; done; done; \
	test $$failed -eq 0

eco-handoff-sdc-%:
	python3 scripts/check_handoff_sdc.py text --sdc $(ECO_HANDOFF)/$(word 1,$(subst -, ,$*))/$(subst -,_,$*).sdc
	$(call eco_handoff_sdc_check,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(word 3,$(subst -, ,$*)),\
	  $(ECO_HANDOFF)/$(word 1,$(subst -, ,$*))/$(subst -,_,$*).sdc,$(ECO_HANDOFF_CHECK)/sdc_views/$(subst -,_,$*))

eco-handoff-check-liberty:
	@failed=0; \
	for corner in $(HANDOFF_CHECK_CORNERS); do \
	  $(MAKE) --no-print-directory $(ECO_HANDOFF_CHECK)/liberty_$$corner.txt || failed=1; \
	done; \
	test $$failed -eq 0

$(ECO_HANDOFF_CHECK)/sdc/tile_flat.sdc: constraints/tile_func.sdc constraints/tile_flat.sdc
	mkdir -p $(@D)
	sed -e '/set_driving_cell/d' -e '/set_input_delay/d' -e '/set_output_delay/d' $< > $(@D)/tile_func.sdc
	! grep -Eq 'set_driving_cell|set_(input|output)_delay' $(@D)/tile_func.sdc
	cp constraints/tile_flat.sdc $@

.PRECIOUS: $(ECO_HANDOFF_CHECK)/timing/flat_%.tsv
$(ECO_HANDOFF_CHECK)/timing/flat_%.tsv: $(ECO_HANDOFF_CHECK)/sdc/tile_flat.sdc $(ECO_HANDOFF)/manifest.tsv scripts/handoff_timing.tcl
	mkdir -p $(@D)
	HANDOFF_SIDE=flat HANDOFF_TABLE=$(abspath $@).part FLAT_CORNER=$* FLAT_LIB_DIR=$(FLAT_LIB_DIR) \
	  FLAT_DEVELOPMENT=0 FLAT_CHANNEL_NETLIST=$(abspath $(ECO_HANDOFF)/channel/6_final.v) \
	  FLAT_CHANNEL_SPEF=$(abspath $(ECO_HANDOFF)/channel/awg_channel_$*.spef) \
	  FLAT_TILE_NETLIST=$(abspath $(ECO_HANDOFF)/tile/6_final.v) FLAT_TILE_SPEF=$(abspath $(ECO_HANDOFF)/tile/gittern_tile_$*.spef) \
	  FLAT_RC_CORNER="$(FLAT_RC_CORNER)" FLAT_WORK=$(abspath $(@D))/parasitics FLAT_SDC=$(abspath $<) \
	  $(FLAT_STA) -no_splash -threads $(FLAT_THREADS) -exit $(CURDIR)/scripts/handoff_timing.tcl > $(abspath $(@D))/flat_$*.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|handoff timing)' $(abspath $(@D))/flat_$*.log; \
	  test $$status -eq 0 && grep -q '^handoff timing flat $*: .*: PASS$$' $(abspath $(@D))/flat_$*.log
	mv $@.part $@

$(ECO_HANDOFF_CHECK)/liberty_%.txt: $(ECO_HANDOFF_CHECK)/timing/flat_%.tsv $(ECO_HANDOFF)/manifest.tsv scripts/check_handoff_liberty.py
	$(MAKE) --no-print-directory handoff-view-$* HANDOFF_LIBERTY_DIR=$(ECO_HANDOFF)/tile \
	  HANDOFF_VIEW_TABLES=$(ECO_HANDOFF_CHECK)/timing
	$(handoff_compare) --corner $* --flat $< --view $(ECO_HANDOFF_CHECK)/timing/view_$*.tsv --report $@.part
	mv $@.part $@

# picture of the ECO's area: the north band with the ECO's cells, the removed cells and the start cells
eco-picture:
	mkdir -p $(ECO_BUILD)/pictures
	python3 scripts/eco_picture.py --before $(ECO_RELEASE)/6_final.def --after $(ECO_FINAL)/6_final.def \
	  --cells $(ECO_FINAL)/eco_cells.txt --lefs $(tile_LAYOUT_LEFS) --area 0 215 300 267.84 --scale 5 \
	  --out $(ECO_BUILD)/pictures/eco_area.png

.PHONY: eco-picture
