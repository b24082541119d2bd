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
