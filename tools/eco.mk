# release 1.2's layout, an ECO on release 1.1's final tile database
ECO_CHANGES ?= $(BUILD)/eco/netlist/changes.json
ECO_START ?= $(call results,tile)/6_final.odb
ECO_START_DEF ?= $(call results,tile)/6_final.def
ECO_START_SDC ?= $(call results,tile)/6_final.sdc
ECO_WORK = $(BUILD)/eco/layout_work
ECO_LAYOUT = $(BUILD)/eco/tile/base
ECO_REPAIRED_LAYOUT = $(BUILD)/eco/tile/repair
ECO_THREADS = 8
# longest wire of a new net without a repeater (um): an x1 gate drives about this far within the slew limit at SS
ECO_REPEATER_LENGTH = 100
# laypnr starts with an empty auto_path, so its scripts get tclsh's to find tcllib
ECO_TCL_PATH := $(shell echo 'puts $$auto_path' | tclsh)
# The router cures antennas with metal alone, since a diode would be a new cell that the splice does not take.
ECO_ROUTE_ARGS = -bridge_antennas

eco_results = $(ECO_WORK)/flow/results/asap7/tile/$(1)
eco_reports = $(ECO_WORK)/flow/reports/asap7/tile/$(1)
eco_logs = $(ECO_WORK)/flow/logs/asap7/tile/$(1)

# Release 1.1's databases are inputs only and never prerequisites: in a fresh checkout the sources are newer than
# the build, and make would build release 1.1 again.
eco_orfs = $(subst NUM_CORES=$(FLOW_THREADS),NUM_CORES=$(ECO_THREADS),$(subst FLOW_VARIANT=base,FLOW_VARIANT=$(1),$(subst \
  WORK_HOME=$(abspath $(BUILD)/tile/flow),WORK_HOME=$(abspath $(ECO_WORK)/flow),$(call orfs,tile)))) \
  ECO_TCL_PATH="$(ECO_TCL_PATH)"

# eco_round: variant
# Each round of edits (the change list, then timing repair one corner a session) is a flow variant of its own. It
# goes from the edited database (eco_1_changes.odb, with the lists of its new cells and of the nets to route) to
# the checked, routed database (5_route.odb): the new cells placed with every other cell held, and only the
# changed nets routed, with every other net's wiring kept.
define eco_round
$(call eco_results,$(1))/eco_2_place.def: $(call eco_results,$(1))/eco_1_changes.odb eco/place.tcl
	rm -f $$@ $(call eco_results,$(1))/eco_2_place.odb $(call eco_results,$(1))/eco_keep.txt
	$(call eco_orfs,$(1)) RUN_SCRIPT=$(CURDIR)/eco/place.tcl RUN_LOG_NAME_STEM=eco_2_place \
	  ECO_INPUT=$(abspath $$<) ECO_NEW_CELLS=$(abspath $(call eco_results,$(1))/eco_new_cells.txt) \
	  ECO_OUTPUT=$(abspath $(call eco_results,$(1))/eco_2_place.odb) ECO_DEF=$(abspath $$@) \
	  ECO_KEEP=$(abspath $(call eco_results,$(1))/eco_keep.txt) ECO_REPEATER_LENGTH=$(ECO_REPEATER_LENGTH) \
	  ECO_SDC=$(abspath constraints/tile_func.sdc) ECO_NETS=$(abspath $(call eco_results,$(1))/eco_nets.txt) \
	  ECO_ROUTE_LIST=$(abspath $(call eco_results,$(1))/eco_route_nets.txt) \
	  ECO_CHANGED_PRIOR=$(abspath $(call eco_results,$(1))/changed_prior.txt) \
	  ECO_CELLS_PRIOR=$(abspath $(call eco_results,$(1))/cells_prior.txt) \
	  ECO_CHANGED_LIST=$(abspath $(call eco_results,$(1))/changed_nets.txt) \
	  ECO_CELL_LIST=$(abspath $(call eco_results,$(1))/eco_cells.txt) run
	test -f $$@ -a -f $(call eco_results,$(1))/eco_keep.txt

# Changed nets routed in a scratch session with every other net held. Its own violation report also counts the
# margin copies of the clock wires against their neighbours; the layout is checked after the splice.
$(call eco_results,$(1))/eco_3_route.def: $(call eco_results,$(1))/eco_2_place.def eco/route_held.tcl
	rm -f $$@
	$(call eco_orfs,$(1)) RUN_SCRIPT=$(CURDIR)/eco/route_held.tcl RUN_LOG_NAME_STEM=eco_3_route \
	  ECO_INPUT_DEF=$(abspath $$<) ECO_NETS=$(abspath $(call eco_results,$(1))/eco_route_nets.txt) \
	  ECO_OUTPUT_DEF=$(abspath $$@) ECO_DRC_REPORT=$(abspath $(call eco_reports,$(1))/eco_3_route_drc.rpt) \
	  ECO_ROUTE_ARGS="$(ECO_ROUTE_ARGS)" run
	test -f $$@

$(call eco_results,$(1))/eco_4_spliced.def: $(call eco_results,$(1))/eco_3_route.def eco/splice_routes.py
	python3 eco/splice_routes.py --patched $(call eco_results,$(1))/eco_2_place.def --routed $$< \
	  --nets $(call eco_results,$(1))/eco_route_nets.txt --out $$@

# Checks on the spliced layout, saved as the last routing stage with release 1.1's constraints. DRT-9801 tells of
# new metal inside a clock net's non-default spacing, which the router's violation count leaves out.
$(call eco_results,$(1))/5_route.odb: $(call eco_results,$(1))/eco_4_spliced.def eco/assemble.tcl
	rm -f $$@
	$(call eco_orfs,$(1)) RUN_SCRIPT=$(CURDIR)/eco/assemble.tcl RUN_LOG_NAME_STEM=eco_5_assemble \
	  ECO_INPUT_DEF=$(abspath $$<) ECO_KEEP=$(abspath $(call eco_results,$(1))/eco_keep.txt) \
	  ECO_OUTPUT=$(abspath $$@) ECO_DRC_REPORT=$(abspath $(call eco_reports,$(1))/5_route_drc_final.rpt) \
	  ECO_ANTENNA_REPORT=$(abspath $(call eco_reports,$(1))/eco_antennas.rpt) run
	test -f $$@
	! grep DRT-9801 $(call eco_logs,$(1))/eco_5_assemble.log || { rm $$@; exit 1; }
	cp $(ECO_START_SDC) $(call eco_results,$(1))/5_route.sdc
endef

# eco_final: variant, folder of the finished layout
# Final stage and GDS as the flow makes them for the tile. The DEF is written again from the database, as the
# flow's DEF rule does, so that it keeps the routing obstructions as release 1.1's does.
define eco_final
$(call eco_results,$(1))/6_final.odb: $(call eco_results,$(1))/5_route.odb
	rm -f $$@
	$(call eco_orfs,$(1)) do-finish
	test -f $$@
	echo 'read_db $$@; write_def $(call eco_results,$(1))/6_final.def' > $(call eco_results,$(1))/6_final.def.tcl
	$(LAYPNR) -exit -threads $(ECO_THREADS) $(call eco_results,$(1))/6_final.def.tcl

$(call eco_results,$(1))/6_final.gds: $(call eco_results,$(1))/6_final.odb scripts/gds_unique_cells.py
	rm -f $$@
	$(call eco_orfs,$(1)) do-gds
	$(or $(PYTHON_EXE),python3) scripts/gds_unique_cells.py --gds $(call eco_results,$(1))/6_1_merged.gds --out $$@

$(2)/6_final.gds: $(call eco_results,$(1))/6_final.gds
	mkdir -p $(2)
	cp $(addprefix $(call eco_results,$(1))/6_final.,odb def v sdc spef) $(2)
	cp $(call eco_results,$(1))/changed_nets.txt $(call eco_results,$(1))/eco_cells.txt $(2)
	cp $$< $$@
endef

$(call eco_results,base)/eco_1_changes.odb: $(ECO_CHANGES) eco/apply_changes.tcl
	test -f $(ECO_START) -a -f $(ECO_START_SDC) -a -f $(call results,channel)/6_final.gds
	mkdir -p $(call eco_results,base)
	rm -f $@ $(call eco_results,base)/eco_nets.txt
	$(call eco_orfs,base) RUN_SCRIPT=$(CURDIR)/eco/apply_changes.tcl RUN_LOG_NAME_STEM=eco_1_changes \
	  ECO_START=$(abspath $(ECO_START)) ECO_CHANGES=$(abspath $(ECO_CHANGES)) ECO_OUTPUT=$(abspath $@) \
	  ECO_NETS=$(abspath $(call eco_results,base)/eco_nets.txt) \
	  ECO_NEW_CELLS=$(abspath $(call eco_results,base)/eco_new_cells.txt) run
	test -f $@ -a -f $(call eco_results,base)/eco_nets.txt
	cp $(call eco_results,base)/eco_nets.txt $(call eco_results,base)/changed_prior.txt
	cp $(call eco_results,base)/eco_new_cells.txt $(call eco_results,base)/cells_prior.txt

$(eval $(call eco_round,base))
$(eval $(call eco_final,base,$(ECO_LAYOUT)))

.PHONY: eco-layout
eco-layout: $(ECO_LAYOUT)/6_final.gds

# Timing repair on sign-off's parasitics of the ECO'd layout (SS.spef, FF.spef), one corner and sign-off mode a
# session, in the order of the flow's own sessions: the slow functional one repairs setup and hold, the others hold
# alone. Each session's edits are placed and routed as the change list was. The sessions after the first extract
# their own layout as sign-off does (eco/parasitics_corrected.tcl).
ECO_PARASITICS ?= $(BUILD)/eco/signoff_base/parasitics
# Repair leaves cells where they stand and leaves the clock trees alone. Hold repair pads only the ends that miss
# the margin: padding the others took the wires off nets that it then left as they were.
ECO_REPAIR_ARGS = -skip_cell_moves -skip_last_gasp -skip_placing_again
ECO_HOLD_ARGS = -hold_missed_only
eco_spef = $(ECO_PARASITICS)/$(if $(filter slow,$(1)),SS,FF).spef

# eco_repair: corner, mode, variant it starts from
define eco_repair
$(call eco_results,repair_$(1)_$(2))/eco_1_changes.odb: $(call eco_results,$(3))/5_route.odb eco/repair.tcl \
  eco/parasitics_corrected.tcl constraints/tile_$(2).sdc $(if $(filter base,$(3)),$(call eco_spef,$(1)))
	mkdir -p $(call eco_results,repair_$(1)_$(2))
	rm -f $$@ $(call eco_results,repair_$(1)_$(2))/eco_nets.txt
	$(call eco_orfs,repair_$(1)_$(2)) CORNERS=$(1) RUN_SCRIPT=$(CURDIR)/eco/repair.tcl RUN_LOG_NAME_STEM=eco_1_repair \
	  ECO_INPUT=$(abspath $$<) ECO_SDC=$(abspath constraints/tile_$(2).sdc) \
	  ECO_SPEF=$(if $(filter base,$(3)),$(abspath $(call eco_spef,$(1))),extract) \
	  ECO_EXTRACTION_DIR=$(abspath $(call eco_results,repair_$(1)_$(2)))/extraction \
	  ECO_SETUP=$(if $(filter slow_func,$(1)_$(2)),1,0) \
	  ECO_CHANGED=$(abspath $(call eco_results,$(3))/changed_nets.txt) \
	  ECO_CELLS=$(abspath $(call eco_results,$(3))/eco_cells.txt) ECO_REPAIR_ARGS="$(ECO_REPAIR_ARGS)" \
	  ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)" \
	  ECO_OUTPUT=$(abspath $$@) ECO_NETS=$(abspath $(call eco_results,repair_$(1)_$(2))/eco_nets.txt) \
	  ECO_NEW_CELLS=$(abspath $(call eco_results,repair_$(1)_$(2))/eco_new_cells.txt) run
	test -f $$@ -a -f $(call eco_results,repair_$(1)_$(2))/eco_nets.txt
	cat $(call eco_results,$(3))/changed_nets.txt $(call eco_results,repair_$(1)_$(2))/eco_nets.txt \
	  > $(call eco_results,repair_$(1)_$(2))/changed_prior.txt
	cat $(call eco_results,$(3))/eco_cells.txt $(call eco_results,repair_$(1)_$(2))/eco_new_cells.txt | sort -u \
	  > $(call eco_results,repair_$(1)_$(2))/cells_prior.txt
endef

$(eval $(call eco_repair,slow,func,base))
$(eval $(call eco_round,repair_slow_func))
$(eval $(call eco_repair,slow,shift,repair_slow_func))
$(eval $(call eco_round,repair_slow_shift))
$(eval $(call eco_repair,fast,func,repair_slow_shift))
$(eval $(call eco_round,repair_fast_func))
$(eval $(call eco_repair,fast,shift,repair_fast_func))
$(eval $(call eco_round,repair_fast_shift))
$(eval $(call eco_final,repair_fast_shift,$(ECO_REPAIRED_LAYOUT)))

.PHONY: eco-repair
eco-repair: $(ECO_REPAIRED_LAYOUT)/6_final.gds

# Wiring of every net outside the changed lists, every clock net and the rst_n pin's nets, against release 1.1,
# of the ECO'd layout or, with ECO_CHECK=$(ECO_REPAIRED_LAYOUT), of the repaired one. It builds nothing.
ECO_CHECK ?= $(ECO_LAYOUT)

.PHONY: eco-wiring eco-wiring-fault
eco-wiring:
	python3 eco/compare_wiring.py --before $(ECO_START_DEF) --after $(ECO_CHECK)/6_final.def \
	  --changed $(ECO_CHECK)/changed_nets.txt --port rst_n

# The comparison must fail on a copy of the ECO'd DEF with one point of the hclk root net moved by a track.
eco-wiring-fault:
	mkdir -p $(ECO_WORK)/checks
	awk '/^NETS / { nets = 1 } nets && $$1 == "-" { net = $$2 } \
	  nets && net == "hclk" && !moved && match($$0, /\( [0-9]+ /) { \
	    x = substr($$0, RSTART + 2, RLENGTH - 3); $$0 = substr($$0, 1, RSTART + 1) (x + 36) substr($$0, RSTART + RLENGTH - 1); \
	    moved = 1 } { print } END { exit !moved }' $(ECO_LAYOUT)/6_final.def > $(ECO_WORK)/checks/hclk_moved.def
	python3 eco/compare_wiring.py --before $(ECO_START_DEF) --after $(ECO_WORK)/checks/hclk_moved.def \
	  --changed $(ECO_LAYOUT)/changed_nets.txt --port rst_n > $(ECO_WORK)/checks/hclk_moved.log 2>&1; \
	  test $$? -eq 1 || { cat $(ECO_WORK)/checks/hclk_moved.log; exit 1; }
	grep "^FAIL clock net hclk: wiring (1 elements lost, 1 new)" $(ECO_WORK)/checks/hclk_moved.log
	test $$(grep -c "^FAIL" $(ECO_WORK)/checks/hclk_moved.log) -eq 1

# hand-off views of the ECO'd tile
# Made as the release tile's are (partition_views), on the repaired variant: one corner a session from the final
# stage's constraints without set_driving_cell, tools/view_timing.tcl read in each session and found in its log, the
# channel's typical view on the typical session's command line, and pin windows cut with the tile's M7 pattern left
# open. Release 1.1's channel views are read, never prerequisites.
ECO_VIEW_VARIANT = repair_fast_shift
ECO_VIEW_THREADS = 6
eco_view_results = $(call eco_results,$(ECO_VIEW_VARIANT))
eco_view_log = $(call eco_logs,$(ECO_VIEW_VARIANT))/generate_abstract.log
eco_view_session = $(call eco_orfs,$(ECO_VIEW_VARIANT)) NUM_CORES=$(ECO_VIEW_THREADS) ABSTRACT_SOURCE=6_final_view \
  $(VIEW_TIMING) CORNERS=$(1)
eco_view_read = grep -q '^source .*/tools/view_timing.tcl' $(eco_view_log)

$(ECO_TILE_VIEWS)/gittern_tile_fast.lib: $(call eco_results,$(ECO_VIEW_VARIANT))/6_final.odb \
  scripts/abstract_pin_windows.py tools/view_timing.tcl
	test -f $(CHANNEL_VIEWS)/awg_channel_typical.lib
	cp $< $(eco_view_results)/6_final_view.odb
	grep -q set_driving_cell $(eco_view_results)/6_final.sdc
	sed '/set_driving_cell/d' $(eco_view_results)/6_final.sdc > $(eco_view_results)/6_final_view.sdc
	! grep -q set_driving_cell $(eco_view_results)/6_final_view.sdc
	cp $(eco_view_results)/6_final.spef $(eco_view_results)/6_final_view.spef
	rm -f $(foreach corner,slow typical fast,$(eco_view_results)/gittern_tile_$(corner).lib)
	$(call eco_view_session,slow) do-generate_abstract
	$(eco_view_read)
	$(call eco_view_session,typical) \
	  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(SRAM_LIBS) $(abspath $(CHANNEL_VIEWS)/awg_channel_typical.lib)' \
	  do-generate_abstract
	grep -q 'read_liberty -corner typical .*/awg_channel_typical.lib' $(eco_view_log)
	$(eco_view_read)
	$(call eco_view_session,fast) do-generate_abstract
	$(eco_view_read)
	mkdir -p $(@D)
	python3 scripts/abstract_pin_windows.py --lef $(eco_view_results)/gittern_tile.lef --out $(@D)/gittern_tile.lef \
	  --margin 0.15 $(foreach stripes,$(tile_KEEP_FREE),--keep-free $(stripes))
	cp $(foreach corner,slow typical fast,$(eco_view_results)/gittern_tile_$(corner).lib) $(@D)

.PHONY: eco-views
eco-views: $(ECO_TILE_VIEWS)/gittern_tile_fast.lib
