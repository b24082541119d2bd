XPROP_BUILD ?= build/xprop
XPROP_THREADS ?= 4
xprop_synth = $(or $(SYNTH_BUILD),build)

# four-state reset check on the RTL, on the synthesized netlists, and on a copy with a reset removed
xprop:
	XPROP_THREADS=$(XPROP_THREADS) tools/xprop.sh $(XPROP_BUILD)/rtl

xprop-netlist: $(xprop_synth)/tile/synth/1_2_yosys.v $(xprop_synth)/channel/synth/1_2_yosys.v
	XPROP_THREADS=$(XPROP_THREADS) tools/xprop.sh $(XPROP_BUILD)/netlist $^

xprop-fault:
	XPROP_THREADS=$(XPROP_THREADS) scripts/xprop_fault.sh $(XPROP_BUILD)/fault

.PHONY: xprop xprop-netlist xprop-fault
