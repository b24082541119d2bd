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

# gate-level checks on the final netlists of both levels, the tile with the channel's netlist as its partitions
GATE_BUILD ?= $(or $(BUILD),build)/gate_checks
GATE_THREADS ?= 4
GATE_CHANNEL_NETLIST ?= $(or $(BUILD),build)/channel/flow/results/asap7/channel/base/6_final.v
GATE_TILE_NETLIST ?= $(or $(BUILD),build)/tile/flow/results/asap7/tile/base/6_final.v
SCAN_FLUSH_FAULT_CHAIN ?= 0

# scan shift through every chain of the channel and of the tile; both levels run before the verdict
scan-flush:
	status=0; \
	SCAN_FLUSH_THREADS=$(GATE_THREADS) tools/scan_flush.sh $(GATE_BUILD)/scan_flush_channel channel \
	  $(GATE_CHANNEL_NETLIST) || status=1; \
	SCAN_FLUSH_THREADS=$(GATE_THREADS) tools/scan_flush.sh $(GATE_BUILD)/scan_flush_tile tile \
	  $(GATE_CHANNEL_NETLIST) $(GATE_TILE_NETLIST) || status=1; \
	exit $$status

scan-flush-fault:
	SCAN_FLUSH_THREADS=$(GATE_THREADS) scripts/scan_flush_fault.sh $(GATE_BUILD)/scan_flush_fault \
	  $(GATE_CHANNEL_NETLIST) $(SCAN_FLUSH_FAULT_CHAIN)

# the select of one root mux tied to its functional value or cut, in the partition and at the top
SCAN_FLUSH_FAULT_MUX ?= u_clocks.u_seq_mux
scan-flush-mux-fault:
	status=0; \
	SCAN_FLUSH_THREADS=$(GATE_THREADS) scripts/scan_flush_mux_fault.sh $(GATE_BUILD)/scan_flush_mux_fault_channel \
	  channel $(SCAN_FLUSH_FAULT_MUX) $(GATE_CHANNEL_NETLIST) || status=1; \
	SCAN_FLUSH_THREADS=$(GATE_THREADS) scripts/scan_flush_mux_fault.sh $(GATE_BUILD)/scan_flush_mux_fault_tile \
	  tile $(SCAN_FLUSH_FAULT_MUX) $(GATE_CHANNEL_NETLIST) $(GATE_TILE_NETLIST) || status=1; \
	exit $$status

xprop-final:
	XPROP_THREADS=$(GATE_THREADS) tools/xprop.sh $(GATE_BUILD)/xprop_final $(GATE_TILE_NETLIST) $(GATE_CHANNEL_NETLIST)

divider-phase-final:
	DIVIDER_PHASE_THREADS=$(GATE_THREADS) tools/divider_phase.sh $(GATE_BUILD)/divider_phase_final \
	  $(GATE_TILE_NETLIST) $(GATE_CHANNEL_NETLIST)

divider-phase-final-fault:
	DIVIDER_PHASE_THREADS=$(GATE_THREADS) scripts/divider_phase_final_fault.sh $(GATE_BUILD)/divider_phase_final_fault \
	  $(GATE_TILE_NETLIST) $(GATE_CHANNEL_NETLIST)

.PHONY: scan-flush scan-flush-fault scan-flush-mux-fault xprop-final divider-phase-final divider-phase-final-fault
