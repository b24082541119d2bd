FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
FLAT_BUILD ?= $(BUILD)/flat
FLAT_THREADS ?= 4
FLAT_STA ?= sta
FLAT_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

# routed levels; {corner} in a path is replaced by slow, typical or fast, for sign-off's own extraction
# (build/signoff/NAME/layout/final.v and build/signoff/NAME/parasitics/{corner}.spef)
flat_results = $(BUILD)/$(1)/flow/results/asap7/$(1)/base
FLAT_CHANNEL_NETLIST ?= $(call flat_results,channel)/6_final.v
FLAT_CHANNEL_SPEF ?= $(call flat_results,channel)/6_final.spef
FLAT_TILE_NETLIST ?= $(call flat_results,tile)/6_final.v
FLAT_TILE_SPEF ?= $(call flat_results,tile)/6_final.spef
FLAT_RC_CORNER ?= the flow's own extraction with the kit's single rule set, one RC corner for every library corner
FLAT_DEVELOPMENT ?= 0

# the tile placed, before its tree and routing, with the routed channel
FLAT_DEV = FLAT_BUILD=$(BUILD)/flat/dev FLAT_TILE_NETLIST=$(BUILD)/dev_netlists/tile_3_place.v \
  FLAT_TILE_SPEF= FLAT_DEVELOPMENT=1

FLAT_TIMING_RUNS = func-slow func-fast shift-slow shift-fast
FLAT_CLOCK_CORNERS = slow typical fast
flat_make = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory
flat_sdc_func = constraints/tile_flat.sdc
flat_sdc_shift = constraints/tile_flat_shift.sdc

# one sta session: the corner, the script and the log; passes only on its PASS line
define flat_session
	mkdir -p $(dir $(3))
	@start=$$(date +%s); \
	FLAT_CORNER=$(1) FLAT_LIB_DIR=$(FLAT_LIB_DIR) FLAT_DEVELOPMENT=$(FLAT_DEVELOPMENT) \
	FLAT_CHANNEL_NETLIST=$(FLAT_CHANNEL_NETLIST) FLAT_CHANNEL_SPEF=$(subst {corner},$(1),$(FLAT_CHANNEL_SPEF)) \
	FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(subst {corner},$(1),$(FLAT_TILE_SPEF)) \
	FLAT_RC_CORNER="$(FLAT_RC_CORNER)" FLAT_WORK=$(FLAT_BUILD)/parasitics/$(basename $(notdir $(3))) $(4) \
	$(FLAT_STA) -no_splash -threads $(FLAT_THREADS) -exit $(2) > $(3) 2>&1; status=$$?; \
	grep -E '^(FAIL|DEVELOPMENT|flat |clocks )' $(3) | head -40; \
	echo "$(3): exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -Eq '^(flat|clocks) .*: PASS$$' $(3)
endef

.PHONY: flat-timing clock-report flat-timing-fault clock-report-fault clock-report-hops-fault clock-report-insertion-fault
.PHONY: flat-timing-dev clock-report-dev flat-timing-fault-dev clock-report-fault-dev

# setup and hold of the flat tile, one session for each mode and corner; every session runs
flat-timing:
	@failed=0; \
	for run in $(FLAT_TIMING_RUNS); do $(flat_make) flat-timing-$$run || failed=1; done; \
	test $$failed -eq 0

flat-timing-%:
	$(call flat_session,$(word 2,$(subst -, ,$*)),scripts/flat_timing.tcl,$(FLAT_BUILD)/timing/$*.log,\
	  FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_SDC=$(or $(FLAT_SDC),$(flat_sdc_$(word 1,$(subst -, ,$*)))) \
	  FLAT_REPORT=$(FLAT_BUILD)/timing/$*.rpt)

# insertion delay, skew and crossings of every clock domain at every corner
clock-report:
	@failed=0; \
	for corner in $(FLAT_CLOCK_CORNERS); do $(flat_make) clock-report-$$corner || failed=1; done; \
	cat $(foreach corner,$(FLAT_CLOCK_CORNERS),$(FLAT_BUILD)/clocks/$(corner).txt) > $(FLAT_BUILD)/clocks/clock_report.txt; \
	test $$failed -eq 0

# register hops with a bound of their own, checked when FLAT_HOPS names a list
FLAT_HOPS ?= scripts/clock_hops.tsv

clock-report-%:
	$(call flat_session,$*,scripts/clock_report.tcl,$(FLAT_BUILD)/clocks/$*.log,\
	  FLAT_SDC=$(flat_sdc_func) FLAT_REPORT=$(FLAT_BUILD)/clocks/$* FLAT_HOPS=$(FLAT_HOPS))

# Bad cases, each must fail for its own reason: a DAC output budget cut from 930 ps to 2600 ps, and the first
# clock buffer in the partition that drives flip-flops delayed by a chain of six hold buffers.
flat-timing-fault:
	mkdir -p $(FLAT_BUILD)/fault
	cp constraints/tile_flat.sdc $(FLAT_BUILD)/fault/
	sed 's/-max 930 /-max 2600 /' constraints/tile_func.sdc > $(FLAT_BUILD)/fault/tile_func.sdc
	grep -q -- '-max 2600 ' $(FLAT_BUILD)/fault/tile_func.sdc
	! $(flat_make) flat-timing-func-slow FLAT_SDC=$(FLAT_BUILD)/fault/tile_flat.sdc \
	  FLAT_BUILD=$(FLAT_BUILD)/fault
	grep -q '^FAIL port dac0_word setup slack -' $(FLAT_BUILD)/fault/timing/func-slow.log

clock-report-fault:
	mkdir -p $(FLAT_BUILD)/fault
	awk -v stages=6 -f scripts/delay_clock_leaf.awk $(FLAT_CHANNEL_NETLIST) $(FLAT_CHANNEL_NETLIST) $(FLAT_CHANNEL_NETLIST) \
	  > $(FLAT_BUILD)/fault/channel.v
	grep -q 'HB1xp67_ASAP7_75t_L clock_fault_5 ' $(FLAT_BUILD)/fault/channel.v
	! $(flat_make) clock-report-slow FLAT_CHANNEL_NETLIST=$(FLAT_BUILD)/fault/channel.v \
	  FLAT_BUILD=$(FLAT_BUILD)/fault
	grep -q '^FAIL skew u_channel_0 ' $(FLAT_BUILD)/fault/clocks/slow.log

# Release 1.3's cut-off register moved onto the clock net of the rst_n pin register, which the reset chain clocks
# about 154 ps earlier at SS, in copies of the tile netlist and SPEF. The hop row must fail on its bound, and
# nothing else may fail but the crossing pairs, which count the moved register too.
HOPS_FAULT_LIST ?= scripts/clock_hops.tsv
HOPS_FAULT_MOVED ?= u_clocks.pin_reset_q[1]
HOPS_FAULT_ONTO ?= u_clocks.pin_reset_q[0]

clock-report-hops-fault:
	mkdir -p $(FLAT_BUILD)/hops_fault
	python3 scripts/move_clock_pin.py --netlist $(FLAT_TILE_NETLIST) --spef $(subst {corner},slow,$(FLAT_TILE_SPEF)) \
	  --register '$(HOPS_FAULT_MOVED)' --onto '$(HOPS_FAULT_ONTO)' \
	  --out-netlist $(FLAT_BUILD)/hops_fault/tile.v --out-spef $(FLAT_BUILD)/hops_fault/tile.spef
	! $(flat_make) clock-report-slow FLAT_TILE_NETLIST=$(FLAT_BUILD)/hops_fault/tile.v \
	  FLAT_TILE_SPEF=$(FLAT_BUILD)/hops_fault/tile.spef FLAT_HOPS=$(HOPS_FAULT_LIST) FLAT_BUILD=$(FLAT_BUILD)/hops_fault
	grep -Eq '^FAIL hop row [0-9]+ [a-z]+: [0-9]+ pairs beyond ' $(FLAT_BUILD)/hops_fault/clocks/slow.log
	! grep '^FAIL' $(FLAT_BUILD)/hops_fault/clocks/slow.log \
	  | grep -Ev '^FAIL (hop row [0-9]+ [a-z]+: [0-9]+ pairs beyond |crossing top clk_smp>)'

# The net from the tile's clk_smp pin, in a copy of the tile SPEF, gets 10 kohm and 15 fF before each of its loads.
# That delays every clk_smp sink and every divided clock alike, by about 170 ps at SS through the root mux cell, so
# every domain mean with a target must fail its window, and nothing else may fail.
INSERTION_FAULT_OHMS ?= 10000
INSERTION_FAULT_FF ?= 15

clock-report-insertion-fault:
	mkdir -p $(FLAT_BUILD)/insertion_fault
	python3 scripts/delay_clock_pin_net.py --spef $(subst {corner},slow,$(FLAT_TILE_SPEF)) --port clk_smp \
	  --resistance $(INSERTION_FAULT_OHMS) --capacitance $(INSERTION_FAULT_FF) --out $(FLAT_BUILD)/insertion_fault/tile.spef
	! $(flat_make) clock-report-slow FLAT_TILE_SPEF=$(FLAT_BUILD)/insertion_fault/tile.spef \
	  FLAT_BUILD=$(FLAT_BUILD)/insertion_fault
	for domain in clk_smp clk_seq clk_dac; do \
	  grep -Eq "^FAIL insertion tile $$domain mean [0-9.]+ ps, \+[0-9.]+ ps from its [0-9]+ ps target" \
	    $(FLAT_BUILD)/insertion_fault/clocks/slow.log || { echo "no insertion failure of $$domain"; exit 1; }; \
	done
	! grep '^FAIL' $(FLAT_BUILD)/insertion_fault/clocks/slow.log | grep -v '^FAIL insertion tile '

$(addsuffix -dev,flat-timing clock-report flat-timing-fault clock-report-fault):
	$(flat_make) $(@:-dev=) $(FLAT_DEV)

# a sample of the hold buffer chains at each level, with the hold slack through each and without its delay
HOLD_CHAIN_SAMPLE ?= 12

.PHONY: hold-chains
hold-chains:
	@failed=0; \
	for run in $(FLAT_TIMING_RUNS); do $(flat_make) $(FLAT_BUILD)/hold_chains/$$run.txt || failed=1; done; \
	test $$failed -eq 0

$(FLAT_BUILD)/hold_chains/%.txt: scripts/hold_chains.tcl
	mkdir -p $(@D)
	FLAT_CORNER=$(word 2,$(subst -, ,$*)) FLAT_LIB_DIR=$(FLAT_LIB_DIR) FLAT_DEVELOPMENT=0 \
	FLAT_CHANNEL_NETLIST=$(FLAT_CHANNEL_NETLIST) FLAT_CHANNEL_SPEF=$(subst {corner},$(word 2,$(subst -, ,$*)),$(FLAT_CHANNEL_SPEF)) \
	FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(subst {corner},$(word 2,$(subst -, ,$*)),$(FLAT_TILE_SPEF)) \
	FLAT_RC_CORNER="$(FLAT_RC_CORNER)" FLAT_WORK=$(FLAT_BUILD)/parasitics/hold_chains_$* \
	FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_SDC=$(flat_sdc_$(word 1,$(subst -, ,$*))) \
	HOLD_CHAIN_SAMPLE=$(HOLD_CHAIN_SAMPLE) HOLD_CHAIN_REPORT=$@.part \
	$(FLAT_STA) -no_splash -threads $(FLAT_THREADS) -exit scripts/hold_chains.tcl > $(@D)/$*.log 2>&1; \
	status=$$?; grep -E '^(FAIL|hold chains)' $(@D)/$*.log; \
	test $$status -eq 0 && ! grep -q '^FAIL' $(@D)/$*.log && grep -q '^hold chains .*: written$$' $(@D)/$*.log
	mv $@.part $@
