TILE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TILE_FLOW_DIR)/../..)
COMMON_FLOW_DIR := $(PROJECT_ROOT)/flow/common

export DESIGN_NAME = llr_tile
export DESIGN_NICKNAME = llr_tile
export PLATFORM = asap7
export NUM_CORES = 8

# synthesis
TOP_ONLY_RTL = llr_top.sv llr_retime.sv llr_credit_pool.sv llr_pool_regs.sv llr_ring_ctrl.sv \
               llr_reset_sync.sv llr_reset_pipe.sv
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/llr_pkg.sv \
                       $(filter-out $(addprefix $(PROJECT_ROOT)/rtl/,llr_pkg.sv $(TOP_ONLY_RTL)), \
                                    $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(TILE_FLOW_DIR)/flow.sdc
export TILE_SDC_FILE = $(SDC_FILE)
export TILE_FUNC_SDC = $(PROJECT_ROOT)/constraints/llr_tile_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# The platform sets DONT_USE_CELLS after this file, so make's command line must name it, with
# DFFHQx4 added since it has no scan twin:
#   DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

# timing corners and wire estimates
export CORNERS = slow fast
export LAYER_PARASITICS_FILE = $(COMMON_FLOW_DIR)/parasitics.tcl
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES)
# the views' input slew limit, the library's own and sign-off's
export VIEW_MAX_TRANSITION = 320

# floorplan, sized from the synthesized cells with their scan flops
export TILE_UTILIZATION = 52
export TILE_ASPECT_RATIO = 2.5
export TILE_MARGIN = 1.08
TILE_OUTLINE = $(PYTHON_EXE) $(TILE_FLOW_DIR)/outline.py --netlist $(RESULTS_DIR)/1_2_yosys.v \
               --lef $(SC_LEF) $(ADDITIONAL_LEFS) --utilization $(TILE_UTILIZATION) \
               --aspect $(TILE_ASPECT_RATIO) --margin $(TILE_MARGIN)
export DIE_AREA = $(shell $(TILE_OUTLINE) --die)
export CORE_AREA = $(shell $(TILE_OUTLINE) --core)
export FOOTPRINT_TCL = $(TILE_FLOW_DIR)/pins.tcl
export PDN_TCL = $(TILE_FLOW_DIR)/pdn.tcl

# power grid and pins share the strap plan
export TILE_M5_STRAP_WIDTH = 0.12
export TILE_M5_STRAP_SPACING = 0.072
export TILE_M5_STRAP_PITCH = 5.4
# The M5 pairs are centred on the core (1.08 to 53.19 um): at offset 0.3 the last pair ended 2.96 um short of the
# east edge and the tile's worst drop sat on the east-edge registers (0.61% VDD); at 1.66 both ends are 1.66 um and
# about 1.3 um from a pair and the tile read 0.44% VDD / 0.48% VSS (tile-m5-centred, 2026-12-26 clean rebuild record).
export TILE_M5_STRAP_OFFSET = 1.66
export TILE_M6_STRAP_WIDTH = 0.288
export TILE_M6_STRAP_SPACING = 0.096
export TILE_M6_STRAP_PITCH = 5.12
export TILE_M6_STRAP_OFFSET = 2.56

# scan
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_CHAIN_CLOCKS = core_clk core_clk core_clk core_clk core_clk core_clk core_clk ring_clk
export SCAN_BUFFER_CELL = BUFx2_ASAP7_75t_L
export POST_FLOORPLAN_TCL = $(COMMON_FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW_DIR)/scan_stitch.tcl

# placement
export PLACE_DENSITY = 0.60
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW_DIR)/post_cts.tcl
export CLOCK_SNAP_TCL = $(COMMON_FLOW_DIR)/clock_snap.tcl
# Hold is repaired 12 ps past zero at both corners: the routed tile gives back about 4 ps of
# it, and flat timing across the top reads hold inside a tile a few ps worse than the tile alone.
export HOLD_SLACK_MARGIN = 12
