export PLATFORM = asap7

# channel outline
# Frozen with the RTL: the cells, taps and macros of the freeze netlist as
# placed, with the tree and repairs, fill 62% of 22,156 um2 at an aspect of
# about 2.6:1. The width is a multiple of 0.576 um and the height of 4.32 um,
# so that every copy at the tile keeps its pins on the tile's tracks.
export CHANNEL_WIDTH = 91.584
export CHANNEL_HEIGHT = 241.92
# The rows stop one row short of the south and north edges: cells and the supply rails' vias of a row on the edge
# reach up to 23 nm past it. Macros are placed from the die edges.
export ROW_INSET = 0.27

# libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                   $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                   $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PARTITION_SLOW_VIEWS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PARTITION_FAST_VIEWS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS)
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(PARTITION_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export ADDITIONAL_GDS = $(PARTITION_GDS)

# The platform assigns DONT_USE_CELLS after the design settings are read, so
# this list reaches the flow from the make command line. DFFHQx4 has no scan
# twin, and SDFH is left free so that repair can size the scan flops.
FLOW_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*

# reproducible runs
export OR_SEED = 42
export SKIP_REPORT_METRICS = 1
export LAYER_PARASITICS_FILE = $(HOOK_DIR)/parasitics.tcl

# floorplan
export PRE_FLOORPLAN_TCL = $(HOOK_DIR)/keep_wrappers.tcl
export WRAPPER_CELLS = *.u_buffer *.u_mux *.u_select_inv *.u_icg
export TAPCELL_TCL = $(HOOK_DIR)/tapcell.tcl
export POST_FLOORPLAN_TCL = $(HOOK_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 2 2
export POST_PDN_TCL = $(HOOK_DIR)/supply_pins.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HOOK_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(HOOK_DIR)/scan_enable_tree.tcl
export POST_RESIZE_TCL = $(HOOK_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(HOOK_DIR)/post_place.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# clock tree (times in ps)
# Delays at the sample and DAC roots put the divided sinks CLOCK_DIVIDED_OFFSET after the sample sinks, and
# the dividers hang CLOCK_TAP_BUFFERS cells below the sample root mux.
export PRE_CTS_TCL = $(HOOK_DIR)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HOOK_DIR)/post_cts.tcl
export CLOCK_ROOT_CELL = BUFx12_ASAP7_75t_L
export CLOCK_TAP_CELL = BUFx4_ASAP7_75t_L
export CLOCK_TAP_BUFFERS = 1
export CLOCK_DIVIDED_OFFSET = 115
# The top level of the reset chain lies CLOCK_PORT_LEAD before the sample mean, or CLOCK_RESET_LEAD before the
# divided mean if that is later, as estimated at the tree stage (ps). After routing, a partition's chain came out
# 6% longer than the estimate and its sample mean 14 ps earlier: a port lead of 25 ps put s0 1.3 ps from the
# routed mean, with steps up to 60.8 ps.
export CLOCK_PORT_LEAD = 50
export CLOCK_RESET_LEAD = 150
# Chain levels take coarse tap cells until CLOCK_TRIM_RANGE is left, then one of the trim cells.
export CLOCK_TRIM_RANGE = 40
export CLOCK_TRIM_CELLS = BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L \
  BUFx4_ASAP7_75t_SL BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R
export HOLD_SLACK_MARGIN = 12
export SETUP_SLACK_MARGIN = 0

# routing
# After detailed routing the trees are evened out and hold is repaired on extracted wires (ps). The hold margins
# before and after routing are equal, so that the routed repair only mends what the wires change. With 10 ps on
# run R6, sign-off read the partition's worst hold at FF 2.5 ps lower than the flow.
export ECO_MAX_SKEW = 40
export ECO_HOLD_MARGIN = 12
export POST_GLOBAL_ROUTE_TCL = $(HOOK_DIR)/post_grt.tcl
export POST_DETAIL_ROUTE_TCL = $(HOOK_DIR)/post_route.tcl
