HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_CHECK ?= $(BUILD)/handoff_check
HANDOFF_CORNERS = slow typical fast
HANDOFF_CHECK_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_REVISION ?=
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_OPENROAD ?= openroad
HANDOFF_EARLY = 0.95
HANDOFF_LATE = 1.05
HANDOFF_KLAYOUT = $(FLOW_HOME)/platforms/asap7/KLayout
HANDOFF_RC_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

handoff_design_channel = awg_channel
handoff_design_tile = gittern_tile
handoff_views_channel = $(CHANNEL_VIEWS)
handoff_views_tile = $(TILE_VIEWS)

# database, layout, abstract, Liberty and parasitics of each corner, netlist and the constraints of each mode and corner
# The kit has one set of RC rules, so the flow's single extraction is handed off for every corner; the rule
# below stops if the rules ever hold more than one model.
define handoff_level
$(1)_HANDOFF_FILES = $(addprefix $(HANDOFF)/$(1)/,6_final.odb 6_final.def 6_final.gds 6_final.v $(2).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib $(2)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(mode)_$(corner).sdc)))

$(HANDOFF)/$(1)/6_final.odb $(HANDOFF)/$(1)/6_final.v: $$($(1)_RESULTS)/6_final.odb
	mkdir -p $$(@D)
	cp $$($(1)_RESULTS)/$$(@F) $$@

$(HANDOFF)/$(1)/6_final.def: $$($(1)_RESULTS)/6_final.def
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/6_final.gds: $$($(1)_RESULTS)/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2).lef: $(handoff_views_$(1))/$(2)_fast.lib
	$$(if $$(filter 6_final,$$(CHANNEL_VIEW_SOURCE)),,$$(error views for hand-off come from 6_final, not $$(CHANNEL_VIEW_SOURCE)))
	mkdir -p $$(@D)
	cp $(handoff_views_$(1))/$$(@F) $$@

# Every arc of the handed-off Liberty carries the constraints' 5% on-chip variation (Integration notes, section
# Hand-off views); the view writer gives it to the check arcs alone.
$(HANDOFF)/$(1)/$(2)_%.lib: $(handoff_views_$(1))/$(2)_fast.lib scripts/liberty_ocv.py
	$$(if $$(filter 6_final,$$(CHANNEL_VIEW_SOURCE)),,$$(error views for hand-off come from 6_final, not $$(CHANNEL_VIEW_SOURCE)))
	mkdir -p $$(@D)
	python3 scripts/liberty_ocv.py --liberty $(handoff_views_$(1))/$$(@F) --out $$@.part --early $(HANDOFF_EARLY) --late $(HANDOFF_LATE)
	mv $$@.part $$@

$(HANDOFF)/$(1)/$(2)_%.spef: $$($(1)_RESULTS)/6_final.odb $(HANDOFF_RC_RULES)
	test "$$$$(grep -c '^DensityModel' $(HANDOFF_RC_RULES))" -eq 1
	grep -q '^\*DESIGN "$(2)"' $$($(1)_RESULTS)/6_final.spef
	mkdir -p $$(@D)
	cp $$($(1)_RESULTS)/6_final.spef $$@

endef
$(foreach level,channel tile,$(eval $(call handoff_level,$(level),$(handoff_design_$(level)))))

# stand-alone constraints of each level, mode and corner, from the project's SDC on the routed netlist and parasitics
# Each session also writes the budgets that the project's SDC gives, which handoff-check compares. The tile is read
# with the partition view of its own flow, as sign-off reads it.
HANDOFF_SDC_WORK = $(HANDOFF_WORK)/sdc
HANDOFF_HELPER = /opt/signoff/sdc.tcl
handoff_lefs_channel = $(LAYOUT_LEFS)
handoff_lefs_tile = $(LAYOUT_LEFS) $(HANDOFF)/channel/awg_channel.lef
handoff_sdc_env = HANDOFF_DESIGN=$(handoff_design_$(1)) HANDOFF_CORNER=$(3) HANDOFF_LIB_DIR=$(FLAT_LIB_DIR) \
  HANDOFF_LEFS="$(foreach lef,$(handoff_lefs_$(1)),$(abspath $(lef)))" HANDOFF_NETLIST=$(abspath $(HANDOFF)/$(1)/6_final.v) \
  HANDOFF_SPEF=$(abspath $(HANDOFF)/$(1)/$(handoff_design_$(1))_$(3).spef)

define handoff_sdc
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: constraints/$(1)_$(2).sdc scripts/handoff_sdc.tcl $(HANDOFF)/$(1)/6_final.v \
  $(HANDOFF)/$(1)/$(handoff_design_$(1))_$(3).spef $(if $(filter tile,$(1)),$(HANDOFF)/channel/awg_channel.lef)
	mkdir -p $$(@D) $(HANDOFF_SDC_WORK)
	$(call handoff_sdc_env,$(1),$(2),$(3)) HANDOFF_SIDE=project HANDOFF_PROJECT_SDC=$$(abspath $$<) \
	  HANDOFF_HELPER=$(HANDOFF_HELPER) HANDOFF_SDC=$$(abspath $$@) \
	  HANDOFF_TABLE=$(abspath $(HANDOFF_SDC_WORK))/$(1)_$(2)_$(3)_project.tsv \
	  $(if $(filter tile,$(1)),HANDOFF_PARTITION_LIBERTY=$(abspath $(CHANNEL_VIEWS))/awg_channel_$(3).lib HANDOFF_UNDERATED=awg_channel) \
	  $(HANDOFF_OPENROAD) -no_splash -threads $(FLAT_THREADS) -exit scripts/handoff_sdc.tcl \
	  > $(HANDOFF_SDC_WORK)/$(1)_$(2)_$(3)_project.log 2>&1; status=$$$$?; \
	  grep -E '^(FAIL|Error|handoff sdc)' $(HANDOFF_SDC_WORK)/$(1)_$(2)_$(3)_project.log; \
	  test $$$$status -eq 0 && grep -q '^handoff sdc project .*: PASS$$$$' $(HANDOFF_SDC_WORK)/$(1)_$(2)_$(3)_project.log
	test -s $$@
endef
$(foreach level,channel tile,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

# The tile must have been built on the channel views and GDS handed off beside it, which the flow's
# dependencies give; this is checked once more before the manifest is written.
handoff_order = $(tile_RESULTS)/1_synth.odb:$(CHANNEL_VIEWS)/awg_channel_fast.lib \
  $(tile_RESULTS)/6_final.gds:$(channel_RESULTS)/6_final.gds \
  $(TILE_VIEWS)/gittern_tile_fast.lib:$(CHANNEL_VIEWS)/awg_channel_fast.lib

# per-domain clock report of the flat tile at every corner
# The report is written whether or not the skew limits are met; its verdict stands in summary.txt. A corner
# whose report did not finish fails the hand-off.
HANDOFF_CLOCK_FILES = $(HANDOFF)/tile/clocks/summary.txt \
  $(foreach corner,$(FLAT_CLOCK_CORNERS),$(addprefix $(HANDOFF)/tile/clocks/$(corner),.txt .csv _crossings.csv))

$(HANDOFF)/tile/clocks/summary.txt: $(tile_RESULTS)/6_final.odb $(channel_RESULTS)/6_final.odb \
  scripts/clock_report.tcl scripts/flat_load.tcl
	rm -rf $(HANDOFF_WORK)/flat/clocks $(@D)
	$(MAKE) --no-print-directory clock-report FLAT_BUILD=$(HANDOFF_WORK)/flat || true
	mkdir -p $(@D)
	for corner in $(FLAT_CLOCK_CORNERS); do \
	  tail -n 1 $(HANDOFF_WORK)/flat/clocks/$$corner.txt | grep -E "^clocks $$corner: .*: (PASS|FAIL \([0-9]+ items\))$$" \
	    || { echo "FAIL clock report of $$corner did not finish"; exit 1; }; \
	  cp $(HANDOFF_WORK)/flat/clocks/$$corner.txt $(HANDOFF_WORK)/flat/clocks/$$corner.csv \
	    $(HANDOFF_WORK)/flat/clocks/$${corner}_crossings.csv $(@D)/; \
	done
	for corner in $(FLAT_CLOCK_CORNERS); do tail -n 1 $(@D)/$$corner.txt; done > $@.part
	mv $@.part $@

$(filter-out %/summary.txt,$(HANDOFF_CLOCK_FILES)): $(HANDOFF)/tile/clocks/summary.txt

# clock scripts of both levels
HANDOFF_CLOCK_SCRIPTS = $(patsubst flow/%,$(HANDOFF)/clock_scripts/%,$(wildcard flow/clock_*.tcl) flow/tile/clock_taps.tcl)

$(HANDOFF)/clock_scripts/%.tcl: flow/%.tcl
	mkdir -p $(@D)
	cp $< $@

HANDOFF_FILES = $(channel_HANDOFF_FILES) $(tile_HANDOFF_FILES) $(HANDOFF_CLOCK_FILES) $(HANDOFF_CLOCK_SCRIPTS)

$(HANDOFF)/manifest.tsv: $(HANDOFF_FILES) scripts/handoff_manifest.py
	for pair in $(handoff_order); do \
	  test $${pair%%:*} -nt $${pair##*:} || { echo "FAIL $${pair%%:*} is older than $${pair##*:}"; exit 1; }; \
	done
	python3 scripts/handoff_manifest.py --root $(HANDOFF) --out $@ --revision "$(HANDOFF_REVISION)" \
	  $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES))

.PHONY: handoff handoff-check handoff-check-layout handoff-check-liberty handoff-check-sdc handoff-check-fault
handoff: $(HANDOFF)/manifest.tsv

# checks on the handed-off files
handoff-check: handoff-check-layout handoff-check-sdc handoff-check-liberty

handoff_layout = $(HANDOFF_PYTHON) scripts/check_handoff_layout.py --lyt $(HANDOFF_KLAYOUT)/asap7.lyt \
  --lyp $(HANDOFF_KLAYOUT)/asap7.lyp

# the abstract of each level against its GDS, and the partition merged into the tile's
handoff-check-layout: $(HANDOFF)/manifest.tsv
	mkdir -p $(HANDOFF_CHECK)
	$(handoff_layout) --lef $(HANDOFF)/channel/awg_channel.lef --gds $(HANDOFF)/channel/6_final.gds \
	  > $(HANDOFF_CHECK)/layout_channel.log 2>&1; status=$$?; cat $(HANDOFF_CHECK)/layout_channel.log; \
	  test $$status -eq 0 && tail -n 1 $(HANDOFF_CHECK)/layout_channel.log | grep -q ': PASS$$'
	$(handoff_layout) --lef $(HANDOFF)/tile/gittern_tile.lef --gds $(HANDOFF)/tile/6_final.gds \
	  --partition awg_channel=$(HANDOFF)/channel/6_final.gds:4 \
	  > $(HANDOFF_CHECK)/layout_tile.log 2>&1; status=$$?; cat $(HANDOFF_CHECK)/layout_tile.log; \
	  test $$status -eq 0 && tail -n 1 $(HANDOFF_CHECK)/layout_tile.log | grep -q ': PASS$$'

# Each hand-off SDC names no file, and read alone on the handed-off netlist, parasitics and partition view it gives
# every port the input and output delays of the project's SDC, with the same clock and reference pin. The worst
# slack of each port is compared too, within 1 ps: the tile's project side reads the flow's partition view with the
# tile's derates, the hand-off side the handed-off view, whose tables hold the derates rounded to 0.01 ps.
HANDOFF_SDC_TOLERANCE = 1

handoff_sdc_check = rm -f $(5).tsv $(5).txt; $(call handoff_sdc_env,$(1),$(2),$(3)) HANDOFF_SIDE=handoff HANDOFF_SDC=$(abspath $(4)) \
  HANDOFF_TABLE=$(abspath $(5)).tsv $(if $(filter tile,$(1)),HANDOFF_PARTITION_LIBERTY=$(abspath $(HANDOFF))/channel/awg_channel_$(3).lib) \
  $(HANDOFF_OPENROAD) -no_splash -threads $(FLAT_THREADS) -exit scripts/handoff_sdc.tcl > $(5).log 2>&1; \
  grep -E '^(FAIL|Error|handoff sdc)' $(5).log; grep -q '^handoff sdc handoff .*: PASS$$' $(5).log && \
  python3 scripts/check_handoff_sdc.py compare --project $(HANDOFF_SDC_WORK)/$(1)_$(2)_$(3)_project.tsv \
    --handoff $(5).tsv --corner $(3) --tolerance $(HANDOFF_SDC_TOLERANCE) --report $(5).txt > /dev/null; \
  status=$$?; tail -n 1 $(5).txt; test $$status -eq 0

handoff-check-sdc: $(HANDOFF)/manifest.tsv
	mkdir -p $(HANDOFF_CHECK)/sdc_views
	@failed=0; \
	for level in channel tile; do for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  $(MAKE) --no-print-directory handoff-sdc-$$level-$$mode-$$corner || failed=1; \
	done; done; done; \
	test $$failed -eq 0

handoff-sdc-%:
	python3 scripts/check_handoff_sdc.py text --sdc $(HANDOFF)/$(word 1,$(subst -, ,$*))/$(subst -,_,$*).sdc
	$(call handoff_sdc_check,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(word 3,$(subst -, ,$*)),\
	  $(HANDOFF)/$(word 1,$(subst -, ,$*))/$(subst -,_,$*).sdc,$(HANDOFF_CHECK)/sdc_views/$(subst -,_,$*))

# The tile's Liberty against flat timing of the handed-off netlists and parasitics, at the ports. The view may
# be up to 20 ps pessimistic, which the chip's port budgets can carry, and up to 5 ps optimistic, a quarter of the
# tile's clk_smp setup uncertainty. The forwarded clocks have no arc in the view and are reported with their
# flat figures.
HANDOFF_TOLERANCE = 20
HANDOFF_OPTIMISM = 5

handoff-check-liberty:
	@failed=0; \
	for corner in $(HANDOFF_CHECK_CORNERS); do \
	  $(MAKE) --no-print-directory $(HANDOFF_CHECK)/liberty_$$corner.txt || failed=1; \
	done; \
	test $$failed -eq 0

# functional constraints without the driving cell and the port budgets, which the comparison sets itself
$(HANDOFF_CHECK)/sdc/tile_flat.sdc: constraints/tile_func.sdc constraints/tile_flat.sdc
	mkdir -p $(@D)
	sed -e '/set_driving_cell/d' -e '/set_input_delay/d' -e '/set_output_delay/d' $< > $(@D)/tile_func.sdc
	! grep -Eq 'set_driving_cell|set_(input|output)_delay' $(@D)/tile_func.sdc
	cp constraints/tile_flat.sdc $@

# the flat tables take minutes a corner and are kept for the bad case
.PRECIOUS: $(HANDOFF_CHECK)/timing/flat_%.tsv
$(HANDOFF_CHECK)/timing/flat_%.tsv: $(HANDOFF_CHECK)/sdc/tile_flat.sdc $(HANDOFF)/manifest.tsv scripts/handoff_timing.tcl
	mkdir -p $(@D)
	HANDOFF_SIDE=flat HANDOFF_TABLE=$(abspath $@).part FLAT_CORNER=$* FLAT_LIB_DIR=$(FLAT_LIB_DIR) \
	  FLAT_DEVELOPMENT=0 FLAT_CHANNEL_NETLIST=$(abspath $(HANDOFF)/channel/6_final.v) \
	  FLAT_CHANNEL_SPEF=$(abspath $(HANDOFF)/channel/awg_channel_$*.spef) \
	  FLAT_TILE_NETLIST=$(abspath $(HANDOFF)/tile/6_final.v) FLAT_TILE_SPEF=$(abspath $(HANDOFF)/tile/gittern_tile_$*.spef) \
	  FLAT_RC_CORNER="$(FLAT_RC_CORNER)" FLAT_WORK=$(abspath $(@D))/parasitics FLAT_SDC=$(abspath $<) \
	  $(FLAT_STA) -no_splash -threads $(FLAT_THREADS) -exit $(CURDIR)/scripts/handoff_timing.tcl > $(abspath $(@D))/flat_$*.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|handoff timing)' $(abspath $(@D))/flat_$*.log; \
	  test $$status -eq 0 && grep -q '^handoff timing flat $*: .*: PASS$$' $(abspath $(@D))/flat_$*.log
	mv $@.part $@

# the view alone in a wrapper; HANDOFF_LIBERTY_DIR points the check at another copy of the views
HANDOFF_LIBERTY_DIR ?= $(HANDOFF)/tile
HANDOFF_VIEW_TABLES ?= $(HANDOFF_CHECK)/timing

handoff-view-%:
	mkdir -p $(HANDOFF_VIEW_TABLES)
	python3 scripts/check_handoff_liberty.py wrapper --liberty $(HANDOFF_LIBERTY_DIR)/gittern_tile_$*.lib \
	  --out $(HANDOFF_VIEW_TABLES)/wrapper_$*.v
	HANDOFF_SIDE=view HANDOFF_TABLE=$(HANDOFF_VIEW_TABLES)/view_$*.tsv FLAT_CORNER=$* \
	  HANDOFF_LIBERTY=$(HANDOFF_LIBERTY_DIR)/gittern_tile_$*.lib HANDOFF_WRAPPER=$(HANDOFF_VIEW_TABLES)/wrapper_$*.v \
	  $(FLAT_STA) -no_splash -exit scripts/handoff_timing.tcl > $(HANDOFF_VIEW_TABLES)/view_$*.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|handoff timing)' $(HANDOFF_VIEW_TABLES)/view_$*.log; \
	  test $$status -eq 0 && grep -q '^handoff timing view $*: .*: PASS$$' $(HANDOFF_VIEW_TABLES)/view_$*.log

handoff_compare = python3 scripts/check_handoff_liberty.py compare --tolerance $(HANDOFF_TOLERANCE) \
  --optimism $(HANDOFF_OPTIMISM) --not-modelled forwarded

$(HANDOFF_CHECK)/liberty_%.txt: $(HANDOFF_CHECK)/timing/flat_%.tsv $(HANDOFF)/manifest.tsv scripts/check_handoff_liberty.py
	$(MAKE) --no-print-directory handoff-view-$*
	$(handoff_compare) --corner $* --flat $< --view $(HANDOFF_CHECK)/timing/view_$*.tsv --report $@.part
	mv $@.part $@

# Bad cases, each must fail for its own reason: the tile's LEF with fb_state[0] moved by one M5 pitch, the LEF
# with a statement that the reader does not know, the channel's LEF with clk_dac_i moved 23 nm past the south
# edge, the channel's GDS with the shapes of INVx1_ASAP7_75t_R read twice, and the slow Liberty with the late
# clock-to-output arcs of dac0_word[0] made 40 ps faster, compared with the flat table of handoff-check, the tile's
# functional SDC at SS with the feedback's 667 ps budget raised by 20 ps, and the same SDC with a source line.
HANDOFF_FAULT = $(HANDOFF_CHECK)/fault

handoff-check-fault: $(HANDOFF)/manifest.tsv $(HANDOFF_CHECK)/timing/flat_slow.tsv
	rm -rf $(HANDOFF_FAULT)
	mkdir -p $(HANDOFF_FAULT)/views
	python3 scripts/handoff_fault.py move-pin --lef $(HANDOFF)/tile/gittern_tile.lef --out $(HANDOFF_FAULT)/moved_pin.lef \
	  --pin 'fb_state[0]' --dx 0.576
	! $(handoff_layout) --lef $(HANDOFF_FAULT)/moved_pin.lef --gds $(HANDOFF)/tile/6_final.gds \
	  > $(HANDOFF_FAULT)/moved_pin.log 2>&1
	grep -E '^FAIL' $(HANDOFF_FAULT)/moved_pin.log
	grep -q '^FAIL pin fb_state\[0\]: LEF M5 (.*) nm has no pin shape in the GDS' $(HANDOFF_FAULT)/moved_pin.log
	grep -q '^FAIL M5: 1 GDS pin shapes that no LEF pin has' $(HANDOFF_FAULT)/moved_pin.log
	sed '/^  CLASS BLOCK ;/a\  PROPERTY handoff_fault 1 ;' $(HANDOFF)/tile/gittern_tile.lef > $(HANDOFF_FAULT)/unknown_statement.lef
	! $(handoff_layout) --lef $(HANDOFF_FAULT)/unknown_statement.lef --gds $(HANDOFF)/tile/6_final.gds \
	  > $(HANDOFF_FAULT)/unknown_statement.log 2>&1
	grep -E '^FAIL' $(HANDOFF_FAULT)/unknown_statement.log
	grep -q '^FAIL .*unknown_statement.lef:[0-9]*: unparsed line in macro: PROPERTY handoff_fault 1 ;' \
	  $(HANDOFF_FAULT)/unknown_statement.log
	python3 scripts/handoff_fault.py move-pin --lef $(HANDOFF)/channel/awg_channel.lef \
	  --out $(HANDOFF_FAULT)/pin_past_edge.lef --pin clk_dac_i --dy -0.023
	! $(handoff_layout) --lef $(HANDOFF_FAULT)/pin_past_edge.lef --gds $(HANDOFF)/channel/6_final.gds \
	  > $(HANDOFF_FAULT)/pin_past_edge.log 2>&1
	grep -E '^FAIL LEF pin' $(HANDOFF_FAULT)/pin_past_edge.log
	grep -q '^FAIL LEF pin clk_dac_i: M5 (.*) nm lies 23 nm past the outline' $(HANDOFF_FAULT)/pin_past_edge.log
	test "$$(grep -c '^FAIL LEF pin' $(HANDOFF_FAULT)/pin_past_edge.log)" -eq 1
	$(HANDOFF_PYTHON) scripts/handoff_fault.py double-cell --gds $(HANDOFF)/channel/6_final.gds \
	  --out $(HANDOFF_FAULT)/doubled_cell.gds --cell INVx1_ASAP7_75t_R
	! $(handoff_layout) --lef $(HANDOFF)/channel/awg_channel.lef --gds $(HANDOFF_FAULT)/doubled_cell.gds \
	  > $(HANDOFF_FAULT)/doubled_cell.log 2>&1
	grep -E '^FAIL cell' $(HANDOFF_FAULT)/doubled_cell.log
	grep -q '^FAIL cell INVx1_ASAP7_75t_R: defined twice' $(HANDOFF_FAULT)/doubled_cell.log
	test "$$(grep -c '^FAIL cell' $(HANDOFF_FAULT)/doubled_cell.log)" -eq 1
	python3 scripts/handoff_fault.py shift-arc --liberty $(HANDOFF)/tile/gittern_tile_slow.lib \
	  --out $(HANDOFF_FAULT)/views/gittern_tile_slow.lib --pin 'dac0_word[0]' --related clk_smp --ps -40
	$(MAKE) --no-print-directory handoff-view-slow HANDOFF_LIBERTY_DIR=$(HANDOFF_FAULT)/views \
	  HANDOFF_VIEW_TABLES=$(HANDOFF_FAULT)
	! $(handoff_compare) --corner slow --flat $(HANDOFF_CHECK)/timing/flat_slow.tsv \
	  --view $(HANDOFF_FAULT)/view_slow.tsv --report $(HANDOFF_FAULT)/liberty_slow.txt > /dev/null
	grep -E '^(dac0_word|FAIL)' $(HANDOFF_FAULT)/liberty_slow.txt
	grep -q '^FAIL dac0_word dac0_word\[0\] output_late: .*optimism +3[0-9]\.[0-9] ps' $(HANDOFF_FAULT)/liberty_slow.txt
	test "$$(grep -c '^FAIL' $(HANDOFF_FAULT)/liberty_slow.txt)" -eq 1
	sed 's/-max 667 \[get_ports {fb_state/-max 687 [get_ports {fb_state/' $(HANDOFF)/tile/tile_func_slow.sdc \
	  > $(HANDOFF_FAULT)/budget_changed.sdc
	grep -q -- '-max 687 ' $(HANDOFF_FAULT)/budget_changed.sdc
	python3 scripts/check_handoff_sdc.py text --sdc $(HANDOFF_FAULT)/budget_changed.sdc
	! { $(call handoff_sdc_check,tile,func,slow,$(HANDOFF_FAULT)/budget_changed.sdc,$(HANDOFF_FAULT)/budget_changed); }
	grep -q '^FAIL fb_state\[0\]: the hand-off SDC lacks set_input_delay 667.0000 -clock \[get_clocks {clk_seq}\] -max' \
	  $(HANDOFF_FAULT)/budget_changed.txt
	grep -q '^FAIL fb_state\[0\]: the hand-off SDC adds set_input_delay 687.0000 ' $(HANDOFF_FAULT)/budget_changed.txt
	sed '/^set mean_arrival /i source $(HANDOFF_HELPER)' $(HANDOFF)/tile/tile_func_slow.sdc > $(HANDOFF_FAULT)/sourcing.sdc
	! python3 scripts/check_handoff_sdc.py text --sdc $(HANDOFF_FAULT)/sourcing.sdc > $(HANDOFF_FAULT)/sourcing.log
	cat $(HANDOFF_FAULT)/sourcing.log
	grep -q '^FAIL .*/sourcing.sdc:[0-9]*: names a file: source $(HANDOFF_HELPER)$$' $(HANDOFF_FAULT)/sourcing.log
	test "$$(grep -c '^FAIL' $(HANDOFF_FAULT)/sourcing.log)" -eq 1
