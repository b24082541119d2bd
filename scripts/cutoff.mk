# Release 1.3's load bridge change, made as an ECO on release 1.2's final tile. Release 1.2's patch is applied to
# the copy first, then this release's, and release 1.2's rules run on that copy with their folders moved.
CUTOFF_BUILD = $(BUILD)/cutoff
CUTOFF_SRC = $(CUTOFF_BUILD)/src
CUTOFF_PATCHES = eco/load_bridge_answer.patch eco/load_bridge_cutoff.patch
cutoff_vars = ECO_BUILD=$(CUTOFF_BUILD) ECO_PATCHES="$(CUTOFF_PATCHES)"
cutoff_make = $(MAKE) --no-print-directory

# release 1.2's final tile, the start of this ECO
CUTOFF_START = $(BUILD)/eco/tile/repair
CUTOFF_FINAL = $(CUTOFF_BUILD)/tile/repair

# The rules below call release 1.2's rules in a make of their own with ECO_BUILD moved to this release's folder.
# That make must not see them, or a file rule here would replace release 1.2's rule for the same file.
ifneq ($(ECO_BUILD),$(CUTOFF_BUILD))

$(CUTOFF_SRC)/designs/tile.json: $(CUTOFF_PATCHES) designs/tile.json scripts/eco_design.py $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv)
	$(cutoff_make) eco-src $(cutoff_vars)

cutoff-src: $(CUTOFF_SRC)/designs/tile.json

cutoff-xprop cutoff-divider-phase cutoff-equiv: $(CUTOFF_SRC)/designs/tile.json
	$(cutoff_make) $(patsubst cutoff-%,eco-%,$@) $(cutoff_vars)

$(CUTOFF_BUILD)/tile/synth/1_2_yosys.v: $(CUTOFF_SRC)/designs/tile.json tools/synth.tcl constraints/tile_func.sdc
	$(cutoff_make) eco-synth $(cutoff_vars)

cutoff-synth: $(CUTOFF_BUILD)/tile/synth/1_2_yosys.v

cutoff-directed: $(CUTOFF_SRC)/designs/tile.json
	tools/eco_directed.sh $(CUTOFF_SRC) $(CUTOFF_BUILD)/directed_patched

cutoff-bench: $(CUTOFF_SRC)/designs/tile.json
	signoff run signoff/tile_cutoff.toml --only lock,design,bench,coverage,mutants --out $(CUTOFF_BUILD)/so_bench

.PHONY: cutoff-src cutoff-xprop cutoff-divider-phase cutoff-synth cutoff-equiv cutoff-directed
.PHONY: cutoff-bench

# The change that takes release 1.2's routed netlist to this release's synthesis. Release 1.2's layout kept
# release 1.1's register names, so its synthesis is given those names to serve as the reference.
CUTOFF_SYNTH = $(CUTOFF_BUILD)/tile/synth
CUTOFF_REFERENCE = $(CUTOFF_BUILD)/netlist/reference
cutoff_patch_args = --routed $(CUTOFF_START)/6_final.v --def $(CUTOFF_START)/6_final.def \
  --reference $(CUTOFF_REFERENCE).v --reference-registers $(CUTOFF_REFERENCE)_registers.tsv \
  --patched $(CUTOFF_SYNTH)/1_2_yosys.v --patched-registers $(CUTOFF_SYNTH)/registers.tsv \
  --liberty $(wildcard $(foreach vt,RVT LVT SLVT,$(ECO_LIB_DIR)/asap7sc7p5t_*_$(vt)_TT_*.lib*)) \
    $(ECO_LIB_DIR)/fakeram_256x64.lib $(CHANNEL_VIEWS)/awg_channel_typical.lib

# Release 1.2's files are read, never prerequisites, so that make never lays out release 1.2 again here.
$(CUTOFF_BUILD)/netlist/changes.json: $(CUTOFF_BUILD)/tile/synth/1_2_yosys.v eco/netlist_patch.py eco/reference_names.py
	test -f $(CUTOFF_START)/6_final.v -a -f $(CUTOFF_START)/6_final.def
	test -f $(BUILD)/eco/tile/synth/1_2_yosys.v -a -f $(BUILD)/tile/synth/registers.tsv
	mkdir -p $(@D)
	python3 eco/reference_names.py --netlist $(BUILD)/eco/tile/synth/1_2_yosys.v \
	  --registers $(BUILD)/eco/tile/synth/registers.tsv --routed-registers $(BUILD)/tile/synth/registers.tsv \
	  --out-netlist $(CUTOFF_REFERENCE).v --out-registers $(CUTOFF_REFERENCE)_registers.tsv
	python3 eco/netlist_patch.py $(cutoff_patch_args) --netlist $(@D)/renamed.v --out $(@D) \
	  > $(@D)/run.log 2>&1 || { tail -n 20 $(@D)/run.log; exit 1; }

cutoff-netlist: $(CUTOFF_BUILD)/netlist/changes.json

cutoff-netlist-fault: $(CUTOFF_BUILD)/netlist/changes.json
	! python3 eco/netlist_patch.py $(cutoff_patch_args) --out $(CUTOFF_BUILD)/netlist_fault --fault \
	  > $(CUTOFF_BUILD)/netlist_fault.log 2>&1
	grep -q "left open" $(CUTOFF_BUILD)/netlist_fault.log

# the frozen check's except list must name exactly the removed cells, and fail on one cell more
cutoff-frozen-list: $(CUTOFF_BUILD)/netlist/changes.json
	python3 scripts/eco_frozen_except.py --changes $< --config signoff/tile_cutoff.toml --check
	mkdir -p $(CUTOFF_BUILD)/checks
	python3 -c "import json; d = json.load(open('$<')); d['remove'].append('_0_'); json.dump(d, open('$(CUTOFF_BUILD)/checks/changes_extra.json', 'w'))"
	! python3 scripts/eco_frozen_except.py --changes $(CUTOFF_BUILD)/checks/changes_extra.json \
	  --config signoff/tile_cutoff.toml --check > $(CUTOFF_BUILD)/checks/frozen_list_fault.log
	grep -q "^FAIL removed cell _0_ is not listed" $(CUTOFF_BUILD)/checks/frozen_list_fault.log

.PHONY: cutoff-netlist cutoff-netlist-fault cutoff-frozen-list

# The layout rules of release 1.2's ECO, with release 1.2's final tile as the start and folders of this release.
cutoff_layout_vars = ECO_CHANGES=$(CUTOFF_BUILD)/netlist/changes.json ECO_START=$(CUTOFF_START)/6_final.odb \
  ECO_START_DEF=$(CUTOFF_START)/6_final.def ECO_START_SDC=$(CUTOFF_START)/6_final.sdc \
  ECO_WORK=$(CUTOFF_BUILD)/layout_work ECO_LAYOUT=$(CUTOFF_BUILD)/tile/base ECO_REPAIRED_LAYOUT=$(CUTOFF_FINAL) \
  ECO_PARASITICS=$(CUTOFF_BUILD)/signoff_base/parasitics

# These run release 1.2's rules in a make of their own, so their targets here are names, not files.
cutoff-layout: $(CUTOFF_BUILD)/netlist/changes.json
	test -f $(CUTOFF_START)/6_final.odb -a -f $(CUTOFF_START)/6_final.sdc
	$(cutoff_make) eco-layout $(cutoff_layout_vars)

# sign-off's parasitics of the layout before its timing repair, which the first repair session reads
$(CUTOFF_BUILD)/signoff_base/parasitics/SS.spef $(CUTOFF_BUILD)/signoff_base/parasitics/FF.spef &: $(CUTOFF_BUILD)/tile/base/6_final.gds
	signoff run signoff/tile_cutoff.toml -D eco=base --only parasitics --out $(CUTOFF_BUILD)/signoff_base
	test -f $(CUTOFF_BUILD)/signoff_base/parasitics/SS.spef -a -f $(CUTOFF_BUILD)/signoff_base/parasitics/FF.spef

# A cell that a repair session resizes or adds keeps the place where repair left it, so that the repeaters on the
# 250 um cut-off net keep their spacing; release 1.2 placed them again between their drivers and loads. The cells
# that repair adds are named after this release and the session, since repair reuses names such as hold2 that
# release 1.2's removed cells had, which sign-off would count as moved cells. Setup is
# repaired with a margin of 40 ps, since the cut-off path is the tile's least setup slack at SS and flat timing
# reads it later than sign-off does.
CUTOFF_REPAIR_ARGS = $(ECO_REPAIR_ARGS) -setup_margin 40

cutoff-repair: cutoff-layout
	$(cutoff_make) $(CUTOFF_BUILD)/signoff_base/parasitics/SS.spef
	ECO_PLACE_AT_OWN=1 ECO_NAME_PREFIX=cutoff_ $(cutoff_make) eco-repair $(cutoff_layout_vars) \
	  ECO_REPAIR_ARGS="$(CUTOFF_REPAIR_ARGS)"

# wiring of every unchanged net, every clock net and the rst_n pin's nets against release 1.2, before repair
cutoff-wiring:
	$(cutoff_make) eco-wiring $(cutoff_layout_vars) ECO_CHECK=$(CUTOFF_BUILD)/tile/base

.PHONY: cutoff-layout cutoff-repair cutoff-wiring

# own checks on the release 1.3 tile, as release 1.2's eco-checks, with the new hops listed in the clock report
CUTOFF_CHECK_VARS = $(cutoff_vars) $(cutoff_layout_vars) ECO_FINAL=$(CUTOFF_FINAL) \
  ECO_SIGNOFF_REPORT=$(BUILD)/signoff/tile_cutoff/report.json FLAT_HOPS=eco/cutoff_hops.tsv

cutoff-checks:
	@failed=0; \
	$(cutoff_make) eco-checks $(CUTOFF_CHECK_VARS) || failed=1; \
	echo "=== clock-report-hops-fault (release 1.3 tile)"; \
	$(cutoff_make) clock-report-hops-fault FLAT_TILE_NETLIST=$(CUTOFF_FINAL)/6_final.v \
	  FLAT_TILE_SPEF=$(CUTOFF_FINAL)/6_final.spef FLAT_BUILD=$(CUTOFF_BUILD)/flat_hops_fault \
	  FLAT_HOPS=eco/cutoff_hops.tsv || { failed=1; echo "FAILED: clock-report-hops-fault"; }; \
	test $$failed -eq 0

# hand-off views of the release 1.3 tile beside release 1.1's channel, and their checks
cutoff-handoff cutoff-handoff-check:
	$(cutoff_make) $(patsubst cutoff-%,eco-%,$@) $(CUTOFF_CHECK_VARS)

.PHONY: cutoff-checks cutoff-handoff cutoff-handoff-check

# picture of the cut-off path from the rst_n pin through r0 and r1 to the answer registers, over the new layout
cutoff-picture:
	mkdir -p $(CUTOFF_BUILD)/pictures
	$(or $(PYTHON_EXE),python3) scripts/cutoff_picture.py --def $(CUTOFF_FINAL)/6_final.def \
	  --start-def $(CUTOFF_START)/6_final.def --cells $(CUTOFF_FINAL)/eco_cells.txt \
	  --nets $(CUTOFF_FINAL)/changed_nets.txt --lefs $(tile_LAYOUT_LEFS) --out $(CUTOFF_BUILD)/pictures/cutoff_path.png

.PHONY: cutoff-picture

# flat timing of the release 1.3 tile on sign-off's own extraction of both levels, beside the own check's run on
# the flow's extraction; sign-off names its corners SS, TT and FF
CUTOFF_SIGNOFF_SPEF = $(CUTOFF_BUILD)/signoff_extraction
signoff_corner_slow = SS
signoff_corner_typical = TT
signoff_corner_fast = FF

cutoff-signoff-spef:
	mkdir -p $(CUTOFF_SIGNOFF_SPEF)
	$(foreach corner,slow typical fast,test -f $(BUILD)/signoff/tile_cutoff/parasitics/$(signoff_corner_$(corner)).spef && \
	  test -f $(BUILD)/signoff/channel/parasitics/$(signoff_corner_$(corner)).spef && \
	  ln -sfn $(abspath $(BUILD)/signoff/tile_cutoff/parasitics/$(signoff_corner_$(corner)).spef) $(CUTOFF_SIGNOFF_SPEF)/tile_$(corner).spef && \
	  ln -sfn $(abspath $(BUILD)/signoff/channel/parasitics/$(signoff_corner_$(corner)).spef) $(CUTOFF_SIGNOFF_SPEF)/channel_$(corner).spef &&) true

cutoff-flat-signoff-extraction: cutoff-signoff-spef
	$(cutoff_make) flat-timing FLAT_TILE_NETLIST=$(CUTOFF_FINAL)/6_final.v \
	  FLAT_TILE_SPEF=$(CUTOFF_SIGNOFF_SPEF)/tile_{corner}.spef FLAT_CHANNEL_SPEF=$(CUTOFF_SIGNOFF_SPEF)/channel_{corner}.spef \
	  FLAT_RC_CORNER="sign-off's own extraction of each level at each corner" FLAT_BUILD=$(CUTOFF_BUILD)/flat_signoff_extraction

.PHONY: cutoff-signoff-spef cutoff-flat-signoff-extraction

# least setup and hold slack of each new hop, in both modes at SS and FF, on sign-off's own extraction
cutoff-hop-timing: cutoff-signoff-spef
	@failed=0; \
	for run in func-slow func-fast shift-slow shift-fast; do \
	  mode=$${run%-*}; corner=$${run#*-}; log=$(CUTOFF_BUILD)/hop_timing/$$run.log; mkdir -p $(CUTOFF_BUILD)/hop_timing; \
	  FLAT_CORNER=$$corner FLAT_LIB_DIR=$(FLAT_LIB_DIR) FLAT_DEVELOPMENT=0 FLAT_MODE=$$mode \
	  FLAT_SDC=$$( [ $$mode = func ] && echo $(flat_sdc_func) || echo $(flat_sdc_shift) ) \
	  FLAT_CHANNEL_NETLIST=$(FLAT_CHANNEL_NETLIST) FLAT_CHANNEL_SPEF=$(CUTOFF_SIGNOFF_SPEF)/channel_$$corner.spef \
	  FLAT_TILE_NETLIST=$(CUTOFF_FINAL)/6_final.v FLAT_TILE_SPEF=$(CUTOFF_SIGNOFF_SPEF)/tile_$$corner.spef \
	  FLAT_RC_CORNER="sign-off's own extraction" FLAT_WORK=$(CUTOFF_BUILD)/hop_timing/parasitics_$$run \
	  FLAT_HOPS=eco/cutoff_hops.tsv $(FLAT_STA) -no_splash -threads $(FLAT_THREADS) -exit scripts/hop_timing.tcl > $$log 2>&1; \
	  status=$$?; grep -E '^(FAIL|hop )' $$log; \
	  { [ $$status -eq 0 ] && grep -q '^hop timing .*: PASS$$' $$log; } || failed=1; \
	done; \
	test $$failed -eq 0

.PHONY: cutoff-hop-timing

endif
