export HOOK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(HOOK_DIR)/common.mk

export DESIGN_NAME = gittern_tile
export DESIGN_NICKNAME = tile

# outline
# Four partitions in a row on a 4.32 um south strip with 11.52 um channels,
# a north band of 21.6 um and a west column of at least 24 um. The column is
# widened to the next width that makes the tile a whole number of 5.184 um
# periods of the M7 keep-free pattern.
export CHANNEL_GAP = 11.52
export SOUTH_STRIP = 4.32
export NORTH_BAND = 21.6
export WEST_COLUMN := $(shell awk 'BEGIN { rest = 4 * $(CHANNEL_WIDTH) + 3 * $(CHANNEL_GAP); \
  for (steps = int(24 / 0.576 + 0.999); ; steps++) { width = steps * 0.576; \
    periods = (width + rest) / 5.184; if (periods - int(periods + 1e-6) < 1e-6) break }; print width }')
export TILE_WIDTH := $(shell awk 'BEGIN { print $(WEST_COLUMN) + 4 * $(CHANNEL_WIDTH) + 3 * $(CHANNEL_GAP) }')
export TILE_HEIGHT := $(shell awk 'BEGIN { print $(SOUTH_STRIP) + $(CHANNEL_HEIGHT) + $(NORTH_BAND) }')
export DIE_AREA = 0 0 $(TILE_WIDTH) $(TILE_HEIGHT)
export CORE_AREA = 0 $(ROW_INSET) $(TILE_WIDTH) $(shell awk 'BEGIN { print $(TILE_HEIGHT) - $(ROW_INSET) }')

# floorplan
export MACRO_PLACEMENT_TCL = $(HOOK_DIR)/tile/floorplan.tcl
export PDN_TCL = $(HOOK_DIR)/tile/pdn.tcl
export SUPPLY_PIN_LAYER = M7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# scan
# The rst_n pin registers, the reset steps, the divider and the
# synchronizers stay out of the chains.
export SCAN_CHAINS = 8
export SCAN_EXCLUDE = u_clocks.pin_reset_q* u_clocks.u_reset_align.* u_clocks.u_divider.* *_sync.*

# placement
export PRE_IO_PLACEMENT_TCL = $(HOOK_DIR)/tile/pins.tcl
export PLACE_DENSITY = 0.60
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0

# clock tree
export CLOCK_DOMAINS = clk_smp clk_seq
# SLVT tree cells, for the insertion delay that the targets leave
export CTS_BUF_LIST = BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export CLOCK_TAPS_TCL = $(HOOK_DIR)/tile/clock_taps.tcl
# Insertion from the tile pin at the slow corner (ps). A partition's pin gets the clk_smp target less the mean
# insertion inside the partition.
export CLOCK_SMP_INSERTION = 650
export CLOCK_DIVIDED_INSERTION = 765
# The routed tile of run R4 came out 12 ps (partition pins) to 40 ps (the top's sample registers) earlier than
# the tree stage's estimate, and its reset chain 27 ps further than its sequencer tree; the targets at the tree
# stage and the lead of the divided domains' reset step carry these differences (a lead of 80 ps gave 94.5 with
# the sequencer reset register on its leaf buffer, 115 ps ahead of it 100.5 ps with steps up to 59.9 ps).
# The partitions' pins and the top's trees came out 22 to 43 ps before their tree-stage arrivals after routing
# (runs R13 and R14, with the last delay cell of each pin and tap not yet trimmed).
export CLOCK_ROUTE_ALLOWANCE = 30
export CLOCK_RESET_LEAD = 120

# hold margins (ps)
# With 10 ps on run R6, sign-off read the top's worst hold at FF 10 ps lower than the flow, on the shift-mode path
# from the hclk registers to the clk_seq registers, whose clocks come 80 ps apart. The paths into the sequencer
# tree from the other trees get a guard of their own in the routed sessions at FF (hold_guard.tcl).
export HOLD_SLACK_MARGIN = 15
export ECO_HOLD_MARGIN = 15
# The shift mode times the chain hops into gated registers, and the tree stage's fast shift session stopped at the
# repair's default cap of 20% new buffers with 1,708 added and hold 6.3 ps short (run R13).
export HOLD_MAX_BUFFER_PERCENT = 40
# Most a step of the top's reset chain may take at the tree stage (ps); the plan's limit after routing is 60, and
# routing lengthened steps of 56 ps by up to 9% (run R8).
export CLOCK_STEP_MAX = 53
# Where the top's rst_n port register aims before the clk_smp mean at the tree stage (ps): inside the port window
# of 33.3 ps after routing, and early enough for rst_n's hold with its 60 ps minimum budget.
export CLOCK_PORT_REGISTER_LEAD = 12
export ROUTED_HOLD_GUARD = $(HOOK_DIR)/tile/hold_guard.tcl
# Reset chain steps evened out on the routed database at the slow corner (ps): the plan's limit is 60 a step and
# 120 at the crossing from the top level into the sequencer reset register, and the flow's routed arrivals were
# within 0.2 ps of the clock report's on run R9. The rst_n port register, which hangs on the chain, lay 15.3 ps
# before the clk_smp mean of a 33.3 ps window at sign-off (F7).
export ROUTED_CHAIN_TRIM = $(HOOK_DIR)/chain_trim.tcl
export CHAIN_STEP_AIM = 56
export CHAIN_CROSSING_MAX = 115
export CHAIN_PORT_SHIFT_MAX = 8
export CHAIN_PORT_REGISTER = u_clocks.pin_reset_q[0]
export CHAIN_RESET_REGISTERS = u_clocks.u_reset_align.seq_reset_q:clk_seq
