# koshi_ard: the top, with four ard_lane and one ard_walk as hardened macros
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = koshi_ard
export DESIGN_NICKNAME = koshi_ard

# Synthesis of the top's own logic. The partitions stay black boxes, so that
# the netlist needs only the RTL, and come in later as placed abstracts. The
# memories' views only let the partitions' RTL be read.
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/lane/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/walk/*.sv))
export SYNTH_BLACKBOXES = ard_lane ard_walk
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/scripts/partition_blackboxes.tcl
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export SDC_FILE = $(PROJECT_DIR)/constraints/koshi_ard_flow.sdc
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Partitions, from the abstracts of their routed databases. A trial of the
# floorplan can take the placed ones with PARTITION_VIEW_DIR=results.
PARTITION_VIEW_DIR ?= routed
PARTITION_VIEWS = $(foreach partition,ard_lane ard_walk,$(PROJECT_DIR)/build/$(partition)/$(PARTITION_VIEW_DIR)/$(partition)$(1))
export ADDITIONAL_LEFS = $(call PARTITION_VIEWS,.lef)

# Layouts of the routed partitions for the GDS merge: the lane's final GDS and
# the walk's after its ECO (mk/route.mk, ECO_LEVELS). Their memories are empty
# cells, as in the partitions' own GDS.
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/ard_lane/results/6_final.gds \
                        $(PROJECT_DIR)/build/ard_walk/eco/results/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

# Repair corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(call PARTITION_VIEWS,_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(call PARTITION_VIEWS,_fast.lib)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(call PARTITION_VIEWS,_typ.lib)

# Floorplan: four lanes stacked on the west edge with 11.868 um channels, a
# 11.988 um spine and the walk on the east edge. A strip of 11.934 um along
# the south edge holds the clock, reset and scan logic. The north strip is
# 42 um deep and holds the packer, the register file and the m_axis_ pins,
# because the packer did not fit the spine beside the merge (global route
# overflowed there and over the walk). Rows exist only in the channels and
# strips, and the die adds 1.9 um all round for the pins.
export DIE_AREA = 0 0 134.352 333.078
export CORE_AREA = 1.944 1.89 132.408 331.188
export SOUTH_STRIP = 11.934
export CHANNEL_WIDTH_LIMIT = 12
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/scripts/top_partitions.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/top_pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
# The clock divider's flop drives clk_reg and is clocked from the port ahead of the tree, so it
# stays off the scan chains (flow/scripts/scan_swap.tcl)
export SCAN_EXCLUDE = u_clock_div.divided$$_DFF_P_
export TAPCELL_TCL = $(PROJECT_DIR)/flow/scripts/top_tapcell.tcl

# Power grid: M7 straps over the partitions' M6 pins, a mesh on M8 and M9
export PDN_TCL = $(PROJECT_DIR)/flow/scripts/top_pdn.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/scripts/top_routing.tcl

# Placement, with the partition chains spliced into the top's own
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/connect_supplies.tcl
export SCAN_BLOCK_CHAINS = ard_lane $(PROJECT_DIR)/build/ard_lane/results/scan_chains.tsv \
                           ard_walk $(PROJECT_DIR)/build/ard_walk/results/scan_chains.tsv

# Stage reports. The stock metrics report times every path from each input,
# and at the top that ran for minutes at each stage. final_corners.tcl writes
# the final timing instead.
export SKIP_REPORT_METRICS = 1

# Clock tree. The builder takes each partition's clock pin with the insertion
# delay of its timing view, so the partitions' flops line up with the top's.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/scripts/top_pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/top_post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10

# Global route, after the clock nets' non-default rules are cleared
# (top_route_setup.tcl). The first floorplan, with the packer in the spine,
# overflowed over the walk and in the spine and never converged; this one
# must route without overflow, so the router stops on it.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/top_route_setup.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 10 -verbose
export DETAILED_ROUTE_END_ITERATION = 30
# The detailed router sees the partitions' M6 as one obstruction a track, not the wide
# bands of the floorplan, whose spacing rule the top's wires on the reserved tracks broke
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/top_detail_route_setup.tcl

# Final report: M8 and M9 resistance, then timing of each corner on its own parasitics
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/scripts/upper_layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/scripts/final_corners.tcl
