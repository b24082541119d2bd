EQCHECK_BUILD ?= build/eqcheck
EQCHECK_THREADS ?= 4
EQCHECK_BUDGET ?= 3600
eqcheck_synth = $(or $(SYNTH_BUILD),build)/$(1)/synth

eqcheck_blackboxes_tile := awg_channel

# The channel's clock muxes take every clock from scan_mode, and with it free the sample reset sets no
# register and no register relation is found, so the channel is proven in functional mode from a reset.
eqcheck_constants_channel := scan_mode: 0
eqcheck_reset_channel := rst_sync: 1

# synthesized netlist of a level against its RTL; EQCHECK_NETLIST and EQCHECK_SCAN=1 take a later netlist
equiv-channel equiv-tile: equiv-%: $(call eqcheck_synth,%)/1_2_yosys.v tools/eqcheck.sh tools/eqcheck.job
	EQCHECK_BLACKBOXES="$(eqcheck_blackboxes_$*)" EQCHECK_CONSTANTS="$(eqcheck_constants_$*)" \
	EQCHECK_RESET="$(eqcheck_reset_$*)" EQCHECK_THREADS=$(EQCHECK_THREADS) EQCHECK_BUDGET=$(EQCHECK_BUDGET) \
	tools/eqcheck.sh $* $(or $(EQCHECK_NETLIST),$<) $(call eqcheck_synth,$*)/hints \
	  $(EQCHECK_BUILD)/$*$(if $(EQCHECK_SCAN),_scan) $(if $(EQCHECK_SCAN),scan)

# the job must find the tile netlist unequal to a copy of the RTL with a deliberate fault
equiv-fault: $(call eqcheck_synth,tile)/1_2_yosys.v tools/eqcheck.sh tools/eqcheck.job
	EQCHECK_THREADS=$(EQCHECK_THREADS) EQCHECK_BUDGET=$(EQCHECK_BUDGET) \
	tools/equivalence_fault.sh $(EQCHECK_BUILD)/fault $< $(call eqcheck_synth,tile)/hints

# the last netlist of the flow, with its scan chains, against the RTL
define equiv_final
equiv-$(1)-final: $(call results,$(1))/6_final.odb
	$(MAKE) --no-print-directory equiv-$(1) EQCHECK_NETLIST=$(call results,$(1))/6_final.v EQCHECK_SCAN=1 \
	  EQCHECK_BUILD=$(EQCHECK_BUILD)/final
endef
$(foreach level,channel tile,$(eval $(call equiv_final,$(level))))

equiv: equiv-channel equiv-tile

.PHONY: equiv equiv-channel equiv-tile equiv-fault equiv-channel-final equiv-tile-final
