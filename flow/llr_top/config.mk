export TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)
export COMMON_FLOW_DIR := $(PROJECT_ROOT)/flow/common

export DESIGN_NAME = llr_top
export DESIGN_NICKNAME = llr_top
export PLATFORM = asap7
export NUM_CORES = 4

# tile abstract, from the tile's results beside the top's
export TILE_VIEWS ?= $(WORK_HOME)/results/asap7/llr_tile/base
export ADDITIONAL_LEFS = $(TILE_VIEWS)/llr_tile.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/llr_tile_slow.lib
# the tile's layout is merged into the top's GDS
export ADDITIONAL_GDS = $(TILE_VIEWS)/6_final.gds

# synthesis, with the tile as a black box
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/llr_pkg.sv \
                       $(filter-out $(PROJECT_ROOT)/rtl/llr_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = llr_tile
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW_DIR)/synth_keep.tcl
export SDC_FILE = $(TOP_FLOW_DIR)/flow.sdc
export TOP_SDC_FILE = $(SDC_FILE)
export TOP_FUNC_SDC = $(PROJECT_ROOT)/constraints/llr_top_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# The platform assigns DONT_USE_CELLS after this file is read. DFFHQx4 has no scan twin, so the list is forced here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/llr_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/llr_tile_fast.lib

# floorplan
# floorplan.tcl sizes the die from the tiles and the cell count at CORE_UTILIZATION, and replaces this first outline.
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 0
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
# a channel of 2.7 um holds no rows (MACRO_ROWS_HALO_Y) and no core straps (pdn.tcl): it carries only wires
export TILE_CHANNEL_MIN = 2.5
export TILE_CHANNEL_MAX = 10
export WEST_CHANNEL_MAX = 10
# The die is two periods of the bump array wide (floorplan.tcl), for the drop at every offset of the array.
export DIE_WIDTH_BUMP_PERIODS = 2
# The spine is at least wide enough for the credit pool's nets: 1,527 nets leave the pool, against 64.2 vertical
# tracks a micron on M3, M5 and M7. At 0.85 tracks a net (a 21.4 um spine, top-flow-11 and 12) global route
# overflowed in the 45 um of spine around the pool; at 1.06 (26.24 um, top-flow-13) it routed without overflow.
export POOL_INSTANCE_PATTERN = u_credit_pool.*
export POOL_TRACKS_PER_NET = 1.06
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1.4
export POST_TAPCELL_TCL = $(TOP_FLOW_DIR)/post_tapcell.tcl
# the pool's state flops take this share of the rows that they are packed in (0.5 up to top-flow-10)
export POOL_CLUSTER_DENSITY = 0.3
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# bumps
export POST_PDN_TCL = $(TOP_FLOW_DIR)/bumps.tcl
# the core's strap pieces and vias below M6 stay this far from the east pins (pdn_edges.tcl)
export PDN_EDGE_CLEARANCE = 1.0
export BUMP_PITCH = 50
export BUMP_PAD = 20
export BUMP_SOURCES = $(RESULTS_DIR)/llr_top_bumps.toml

# scan
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_CHAIN_CLOCKS = core_clk core_clk core_clk core_clk core_clk core_clk core_clk ring_clk
export SCAN_BUFFER_CELL = BUFx2_ASAP7_75t_L
export POST_FLOORPLAN_TCL = $(COMMON_FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/post_global_place.tcl

# placement
# The placer's congestion estimate counts the tiles' area as overflow, so routability mode only inflates the spine.
# A lower target (0.45, top-flow-12) stretched the pool along the spine and raised its overflow from 1,185 to 2,385.
export PLACE_DENSITY = 0.62
export GPL_ROUTABILITY_DRIVEN = 0
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_R
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/pre_detail_place.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
# Each tile pin lies 0.25 um inside the tile, in a gcell that the tile's abstract blocks on M1 to M6, so every
# connection to a tile pin counts as overflow in the global router, which then never converges (top-flow-4 and
# top-flow-9: 15,000 to 27,000 after each round of 30, half of it over the tiles). The global route is kept with
# its overflow after 15 rounds (30 left it between 15,000 and 27,000) and the detailed router, which reads the
# pins' real shapes, resolves it.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -verbose -allow_congestion
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_global_route.tcl
# After the repair at global route, the incremental route of the repaired nets ran over 16 minutes with the overflow
# kept, and a second one follows timing repair (top-flow-9). Timing was met after the tree (-0.4 ps), so the repair
# at global route is skipped and the routed database is mended by ECO where sign-off finds a miss.
export SKIP_INCREMENTAL_REPAIR = 1
# The kit has no antenna rules (sign-off: antenna not applicable), so the stage's antenna repair is skipped.
export SKIP_ANTENNA_REPAIR = 1

# clock tree
export LAYER_PARASITICS_FILE = $(COMMON_FLOW_DIR)/parasitics.tcl
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_trunk.tcl
export CLOCK_TRUNK_PORTS = core_clk ring_clk
export CLOCK_TRUNK_CELL = BUFx24_ASAP7_75t_L
export CLOCK_TRUNK_HOP = 60
export CLOCK_TAP_DRIVER_CELL = BUFx12_ASAP7_75t_L
export CLOCK_TAP_TRIM_CELL = BUFx4_ASAP7_75t_L
export CLOCK_TAP_SEARCH = 5
# a tile clock pin later than its target by more than this at either corner moves up its trunk
export CLOCK_TAP_TOLERANCE = 15
# each tile's registers aim this share of the top registers' mean latency after that mean (tile_clock_taps.tcl)
export CLOCK_TAP_LATE_PCT = 6.5
# port registers of each leaf branch within 15 ps of the mean at the slow corner (clock_match.tcl), against a port
# skew limit of 47 ps; the buffer by sink count: BUFx4 up to 8, BUFx8 up to 24, BUFx12 above
export CLOCK_MATCH_CELLS = 8 BUFx4_ASAP7_75t_L 24 BUFx8_ASAP7_75t_L 100000 BUFx12_ASAP7_75t_L
# register clock pins more than this many um from their net's driver get a buffer of their own (clock_reach.tcl)
export CLOCK_REACH = 45
export CLOCK_REACH_CELL = BUFx4_ASAP7_75t_L
export CLOCK_MATCH_BAND = 15
export CLOCK_MATCH_SKIP_PORTS = scan_en core_rst_n ring_rst_n
export CLOCK_MATCH_ROUNDS = 6
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
# Sign-off's parasitics read top-flow-16's pool reset fanout about 75 ps slower than the flow's estimate after the
# tree, and 49 pins over the 320 ps slew limit that the flow's repair had passed: the flow repairs with margins.
export SETUP_SLACK_MARGIN = 20
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# The stock metrics after each stage took over ten minutes at detailed placement, so the stages write no
# reports; slack is read from the repair logs and from sign-off.
export SKIP_REPORT_METRICS = 1

# final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl
