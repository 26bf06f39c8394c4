# ard_walk: the reference walk, hardened once for koshi_ard
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = ard_walk
export DESIGN_NICKNAME = ard_walk

# Synthesis
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/walk/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/ard_walk_flow.sdc
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Repair corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Typical corner, only for the abstract's typical view
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan: 46% of the core holds cells, taps and macros once placed
export TARGET_UTILIZATION = 46
export DIE_AREA = 0 0 55.026 275.13
export CORE_AREA = 0.54 0.54 54.486 274.59
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/scripts/walk_macros.tcl
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/scripts/walk_pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl

# Power grid and the top's M6 tracks
export PDN_TCL = $(PROJECT_DIR)/flow/scripts/partition_pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/scripts/reserve_tracks.tcl

# Routing
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/connect_supplies.tcl

# Clock tree
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/scripts/cts_memory_clocks.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/route_margins.tcl

# Final report: timing of each corner on its own parasitics
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/scripts/final_corners.tcl
