export HOOK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(HOOK_DIR)/common.mk

export DESIGN_NAME = awg_channel
export DESIGN_NICKNAME = channel

# outline
export DIE_AREA = 0 0 $(CHANNEL_WIDTH) $(CHANNEL_HEIGHT)
export CORE_AREA = 0 $(ROW_INSET) $(CHANNEL_WIDTH) $(shell awk 'BEGIN { print $(CHANNEL_HEIGHT) - $(ROW_INSET) }')

# floorplan
export MACRO_PLACEMENT_TCL = $(HOOK_DIR)/channel/floorplan.tcl
export PDN_TCL = $(HOOK_DIR)/channel/pdn.tcl
export SUPPLY_PIN_LAYER = M6
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# scan
export SCAN_CHAINS = 8
export SCAN_EXCLUDE = u_clocks.u_divider.* u_clocks.u_reset.*

# placement
export PRE_IO_PLACEMENT_TCL = $(HOOK_DIR)/channel/pins.tcl
export PLACE_DENSITY = 0.70
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0

# clock tree
export CLOCK_DOMAINS = clk_smp clk_seq clk_dac
# SLVT tree cells, for the insertion delay that the targets leave
export CTS_BUF_LIST = BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export CLOCK_TAPS_TCL = $(HOOK_DIR)/clock_taps.tcl
# The divided sinks come out a few picoseconds further after the sample sinks than the tree stage aims: with 115
# ps the routed offset was 118.2 ps and crossing pairs reached 122 ps against the plan's 120 (run R13).
export CLOCK_DIVIDED_OFFSET = 111
# Reset chain steps evened out on the routed database at the slow corner (ps), as at the tile: routing moved the
# levels by -7 to +16 ps from their estimates, and one step came out at 61.3 ps against the plan's 60 (run R13).
# s0 is the rst_sync port register and may only come earlier, and s9 stays within the crossing bound of both
# divided reset registers. A partition alone times its divided clocks from the constraints' loop latency, which
# read the crossing 23.3 ps shorter than the tile's clock report (run R15: 91.1 against 114.4 ps), so the bound
# here is the plan's 120 ps less that and a margin of 5 ps.
export ROUTED_CHAIN_TRIM = $(HOOK_DIR)/chain_trim.tcl
export CHAIN_STEP_AIM = 56
export CHAIN_CROSSING_MAX = 92
export CHAIN_PORT_SHIFT_MAX = 8
export CHAIN_PORT_REGISTER = u_clocks.u_reset.step_q[0]
export CHAIN_RESET_REGISTERS = u_clocks.u_reset.seq_reset_q:clk_seq u_clocks.u_reset.dac_reset_q:clk_dac
