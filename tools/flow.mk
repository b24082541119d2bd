FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= $(shell command -v laypnr)
BUILD ?= build
FLOW_THREADS ?= 8
LAYOUT_LEVELS = channel tile
FLOW_DONT_USE_CELLS := $(shell sed -n "s/^FLOW_DONT_USE_CELLS *= *//p" flow/common.mk)

channel_NETLIST ?= $(BUILD)/channel/synth/1_2_yosys.v
channel_SDC ?= $(BUILD)/channel/synth/1_2_yosys.sdc
tile_NETLIST ?= $(BUILD)/tile/synth/1_2_yosys.v
tile_SDC ?= $(BUILD)/tile/synth/1_2_yosys.sdc

# stage the channel's views come from for the tile
CHANNEL_VIEW_SOURCE ?= 6_final
CHANNEL_VIEWS = $(BUILD)/channel/views

results = $(BUILD)/$(1)/flow/results/asap7/$(1)/base

# floorplan check and pictures, in OpenROAD on the DEF of a stage
OPENROAD ?= openroad
CHECK_STAGE ?= 3_place
KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
LAYOUT_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef \
  $(foreach flavor,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeram_256x64.lef
channel_LAYOUT_LEFS = $(LAYOUT_LEFS)
tile_LAYOUT_LEFS = $(LAYOUT_LEFS) $(CHANNEL_VIEWS)/awg_channel.lef
channel_PICTURE_WIDTH = 400
tile_PICTURE_WIDTH = 800
# The tree builder would otherwise delay the divided trees to meet the sample tree, not knowing that they
# arrive through the top's loop.
CTS_TOOL_ARGS ?= -no_tree_balance
# At the tile the partitions' pins are delayed by hand after the tree, so their insertion inside is not balanced.
channel_CTS_TOOL_ARGS = $(CTS_TOOL_ARGS)
tile_CTS_TOOL_ARGS = $(CTS_TOOL_ARGS) -no_insertion_delay

# OpenROAD-flow-scripts with laypnr in place of openroad, one stage a call
orfs = $(if $(LAYPNR),,$(error laypnr is not on PATH))$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(abspath $(BUILD)/$(1)/flow) FLOW_VARIANT=base \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $($(1)_NETLIST)) \
  SDC_FILE=$(abspath $($(1)_SDC)) BLOCK_SDC_FILE=$(abspath $($(1)_SDC)) \
  DONT_USE_CELLS="$(FLOW_DONT_USE_CELLS)" CTS_TOOL_ARGS="$($(1)_CTS_TOOL_ARGS)" \
  $(if $(filter tile,$(1)),PARTITION_LEFS=$(abspath $(CHANNEL_VIEWS)/awg_channel.lef) \
    PARTITION_SLOW_VIEWS=$(abspath $(CHANNEL_VIEWS)/awg_channel_slow.lib) \
    PARTITION_FAST_VIEWS=$(abspath $(CHANNEL_VIEWS)/awg_channel_fast.lib) \
    PARTITION_GDS=$(abspath $(call results,channel)/6_final.gds) \
    CHANNEL_CLOCK_REPORT=$(abspath $(BUILD)/channel/flow/reports/asap7/channel/base/5_route_clock_arrivals.rpt))

# hooks by the stage that first reads them
CTS_HOOKS = flow/clock_tree.tcl flow/clock_procs.tcl flow/clock_report.tcl flow/post_cts.tcl
channel_CTS_HOOKS = $(CTS_HOOKS) flow/clock_taps.tcl
tile_CTS_HOOKS = $(CTS_HOOKS) flow/tile/clock_taps.tcl
ROUTE_HOOKS = flow/post_grt.tcl flow/post_route.tcl
ECO_HOOKS = tools/eco_route.tcl
HOLD_HOOKS = tools/repair_hold.tcl flow/report_timing.tcl

# Hold repair as sign-off times it: a session for each corner and mode, with the sign-off mode's constraints. The
# slow corner's functional session comes first and also repairs setup (and on a routed database evens out the
# trees); the others repair hold alone, so that the fast corner's buffers come last. The margins are the flow's
# (HOLD_SLACK_MARGIN before routing, ECO_HOLD_MARGIN after it).
# no end has a hold slack this far below zero, so global routing repairs no hold
GRT_HOLD_SLACK_MARGIN = -100000
REPAIR_SESSIONS = slow:func slow:shift fast:func fast:shift

# repair_sessions: level, input database, output database, stage number, routed
# Each session writes its own database and log (STAGE_hold_N_CORNER_MODE); the last one's is the output.
define repair_sessions
	set -e; input=$(2).odb; step=0; \
	for session in $(REPAIR_SESSIONS); do \
	  corner=$${session%%:*}; mode=$${session##*:}; step=$$((step + 1)); \
	  stem=$(4)_hold_$${step}_$${corner}_$${mode}; output=$$stem.odb; \
	  test "$$session" = "$(lastword $(REPAIR_SESSIONS))" && output=$(3).odb; \
	  first=$$(test "$$session" = "$(firstword $(REPAIR_SESSIONS))" && echo 1 || echo 0); \
	  rm -f $(call results,$(1))/$$output; \
	  $(call orfs,$(1)) CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/tools/repair_hold.tcl RUN_LOG_NAME_STEM=$$stem \
	    REPAIR_INPUT=$$input REPAIR_OUTPUT=$$output REPAIR_SDC=$(CURDIR)/constraints/$(1)_$$mode.sdc \
	    REPAIR_ROUTED=$(5) REPAIR_SETUP=$$first REPAIR_CLOCKS=$$((first * $(5))) run; \
	  test -f $(call results,$(1))/$$output; input=$$output; \
	done
endef

define layout_level
$(1)_RESULTS = $(call results,$(1))
$(1)_HOOKS = $(filter-out $(channel_CTS_HOOKS) $(tile_CTS_HOOKS) $(ROUTE_HOOKS) $(ECO_HOOKS),$(wildcard flow/*.tcl flow/*.mk flow/$(1)/*))

$$($(1)_RESULTS)/1_synth.odb: $$($(1)_NETLIST) $$($(1)_SDC) $(if $(filter tile,$(1)),$(CHANNEL_VIEWS)/awg_channel_fast.lib)
	mkdir -p $$($(1)_RESULTS)
	cp $$($(1)_NETLIST) $$($(1)_RESULTS)/1_2_yosys.v
	cp $$($(1)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc
	$(call orfs,$(1)) do-1_synth

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_RESULTS)/1_synth.odb $$($(1)_HOOKS)
	$(call orfs,$(1)) do-floorplan

$$($(1)_RESULTS)/3_place.odb: $$($(1)_RESULTS)/2_floorplan.odb
	$(call orfs,$(1)) do-place

# The tree stage repairs setup alone and saves 4_1_cts; hold is repaired after it by corner and mode.
$$($(1)_RESULTS)/4_1_cts.odb: $$($(1)_RESULTS)/3_place.odb $$($(1)_CTS_HOOKS)
	$(call orfs,$(1)) do-4_1_cts

$$($(1)_RESULTS)/4_cts.odb: $$($(1)_RESULTS)/4_1_cts.odb $(HOLD_HOOKS) constraints/$(1)_func.sdc constraints/$(1)_shift.sdc
	$$(call repair_sessions,$(1),4_1_cts,4_cts,4,0)

# Global routing repairs setup and the design limits alone, and keeps the hold buffers: with both corners and free
# scan control in its session, hold would be judged on paths that no mode has.
$$($(1)_RESULTS)/5_2_route.odb: $$($(1)_RESULTS)/4_cts.odb $(ROUTE_HOOKS)
	$(call orfs,$(1)) HOLD_SLACK_MARGIN=$(GRT_HOLD_SLACK_MARGIN) SKIP_BUFFER_REMOVAL=1 do-route

# hold repair on the routed database by corner and mode, then fill and the reports, each with its own log, as the
# last routing stage
$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/5_2_route.odb $(ECO_HOOKS) $(HOLD_HOOKS) \
  constraints/$(1)_func.sdc constraints/$(1)_shift.sdc
	$$(call repair_sessions,$(1),5_2_route,5_hold,5,1)
	rm -f $$@
	$(call orfs,$(1)) RUN_SCRIPT=$(CURDIR)/tools/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco run
	test -f $$@

$$($(1)_RESULTS)/6_final.odb: $$($(1)_RESULTS)/5_route.odb
	$(call orfs,$(1)) do-finish

# The merge reads the kit cells and vias from the kit or the DEF and again from the partition's GDS, and the
# reader adds the second copy to the first, so the tile's GDS keeps one.
$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/6_final.def $(if $(filter tile,$(1)),$(call results,channel)/6_final.gds scripts/gds_unique_cells.py)
	$(call orfs,$(1)) do-gds
	$(if $(filter tile,$(1)),$(or $(PYTHON_EXE),python3) scripts/gds_unique_cells.py --gds $$($(1)_RESULTS)/6_1_merged.gds --out $$@)

# laypnr writes a database that OpenROAD can't read, so the pictures and the
# floorplan check read a DEF of each stage
$$($(1)_RESULTS)/%.def: $$($(1)_RESULTS)/%.odb
	echo 'read_db $$<; write_def $$@' > $$@.tcl
	$(LAYPNR) -exit -threads $(FLOW_THREADS) $$@.tcl

# the placed DEF where sign-off's early run looks for it
$(BUILD)/$(1)/place/3_place.def: $$($(1)_RESULTS)/3_place.def
	mkdir -p $$(@D)
	cp $$< $$@

.PHONY: $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-final $(1)-gds $(1)-clean $(1)-check $(1)-picture
$(1)-check: $$($(1)_RESULTS)/$(CHECK_STAGE).def
	python3 scripts/check_floorplan.py --level $(1) --def $$< --views $(CHANNEL_VIEWS)

$(1)-picture: $$($(1)_RESULTS)/$(CHECK_STAGE).def
	mkdir -p $(BUILD)/$(1)/pictures
	LAYOUT_LEFS="$$($(1)_LAYOUT_LEFS)" LAYOUT_DEF=$$< LAYOUT_WIDTH=$$($(1)_PICTURE_WIDTH) \
	  LAYOUT_PNG=$(BUILD)/$(1)/pictures/$(CHECK_STAGE).png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit scripts/layout_picture.tcl

$(1)-floorplan: $$($(1)_RESULTS)/2_floorplan.def
$(1)-place: $(BUILD)/$(1)/place/3_place.def
$(1)-cts: $$($(1)_RESULTS)/4_cts.def
$(1)-route: $$($(1)_RESULTS)/5_route.def
$(1)-final: $$($(1)_RESULTS)/6_final.def
$(1)-gds: $$($(1)_RESULTS)/6_final.gds
$(1)-clean:
	rm -rf $(BUILD)/$(1)/flow

# one step of the flow by its own target, such as channel-step-do-3_3_place_gp
$(1)-step-%:
	$(call orfs,$(1)) $$*
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_level,$(level))))

# channel views
# One corner a session, and from constraints without set_driving_cell, whose
# driver would be counted into every arc of the view. The final stage brings
# its extracted parasitics. The abstract blocks every layer over the block,
# its pins too, so windows are cut around the pins for the top's router.
$(CHANNEL_VIEWS)/awg_channel_fast.lib: $(channel_RESULTS)/$(CHANNEL_VIEW_SOURCE).odb scripts/abstract_pin_windows.py
	cp $< $(channel_RESULTS)/$(CHANNEL_VIEW_SOURCE)_view.odb
	sed '/set_driving_cell/d' $(channel_RESULTS)/$(CHANNEL_VIEW_SOURCE).sdc \
	  > $(channel_RESULTS)/$(CHANNEL_VIEW_SOURCE)_view.sdc
	$(if $(filter 6_%,$(CHANNEL_VIEW_SOURCE)),cp $(channel_RESULTS)/$(CHANNEL_VIEW_SOURCE).spef \
	  $(channel_RESULTS)/$(CHANNEL_VIEW_SOURCE)_view.spef)
	$(call orfs,channel) ABSTRACT_SOURCE=$(CHANNEL_VIEW_SOURCE)_view CORNERS=slow do-generate_abstract
	$(call orfs,channel) ABSTRACT_SOURCE=$(CHANNEL_VIEW_SOURCE)_view CORNERS=typical do-generate_abstract
	$(call orfs,channel) ABSTRACT_SOURCE=$(CHANNEL_VIEW_SOURCE)_view CORNERS=fast do-generate_abstract
	mkdir -p $(CHANNEL_VIEWS)
	python3 scripts/abstract_pin_windows.py --lef $(channel_RESULTS)/awg_channel.lef \
	  --out $(CHANNEL_VIEWS)/awg_channel.lef --margin 0.15
	cp $(channel_RESULTS)/awg_channel_slow.lib $(channel_RESULTS)/awg_channel_typical.lib \
	  $(channel_RESULTS)/awg_channel_fast.lib $(CHANNEL_VIEWS)

.PHONY: channel-views
channel-views: $(CHANNEL_VIEWS)/awg_channel_fast.lib

# The floorplan check must fail on its bad case, and for the right reasons.
.PHONY: check-floorplan-case
check-floorplan-case:
	mkdir -p $(BUILD)/checks
	python3 scripts/check_floorplan.py --level channel --def tests/cases/floorplan_rotated_bank.def \
	  > $(BUILD)/checks/floorplan_case.log 2>&1; \
	  test $$? -eq 1 && grep -q "^FAIL orientation bank_rotated" $(BUILD)/checks/floorplan_case.log \
	  && grep -q "^FAIL pin sides" $(BUILD)/checks/floorplan_case.log \
	  || { cat $(BUILD)/checks/floorplan_case.log; exit 1; }
