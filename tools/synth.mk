SYNTH_THREADS ?= 4
SYNTH_BUILD ?= build
SYNTH_PACKAGE ?= rtl/awg_pkg.sv
SYNTH_RTL ?= $(SYNTH_PACKAGE) $(filter-out rtl/awg_pkg.sv,$(sort $(wildcard rtl/*.sv)))

synth_top_channel := awg_channel
synth_top_tile := gittern_tile
synth_blackboxes_tile := awg_channel

# netlist, reports, register record and eqcheck hints of one level
$(SYNTH_BUILD)/%/synth/1_2_yosys.v: tools/synth.tcl constraints/%_func.sdc $(SYNTH_RTL)
	@mkdir -p $(@D)
	SYNTH_TOP=$(synth_top_$*) SYNTH_OUT=$(@D) SYNTH_SDC=constraints/$*_func.sdc \
	SYNTH_FILES="$(SYNTH_RTL)" SYNTH_BLACKBOXES="$(synth_blackboxes_$*)" SYNTH_MACRO_LIBS="$(synth_macro_libs_$*)" \
	SYNTH_THREADS=$(SYNTH_THREADS) gatesyn --run-record $(@D)/synth.run.json tools/synth.tcl \
	  > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }

# the flow's constraints in one file, with the functional part written in
$(SYNTH_BUILD)/%/synth/1_2_yosys.sdc: constraints/%_flow.sdc constraints/%_func.sdc
	@mkdir -p $(@D)
	sed -e '/^source .*$*_func\.sdc/{r constraints/$*_func.sdc' -e 'd}' $< > $@

synth-channel: $(SYNTH_BUILD)/channel/synth/1_2_yosys.v $(SYNTH_BUILD)/channel/synth/1_2_yosys.sdc
synth-tile: $(SYNTH_BUILD)/tile/synth/1_2_yosys.v $(SYNTH_BUILD)/tile/synth/1_2_yosys.sdc
synth: synth-channel synth-tile

.PHONY: synth synth-channel synth-tile
