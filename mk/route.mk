# Clock tree, routing and GDS of every level
#
#   make ard_lane-cts         clock tree and timing repair on the placed lane
#   make ard_lane-grt         global route
#   make ard_lane-route       detailed route and fill
#   make ard_lane-final       final report, parasitics and GDS
#   make ard_lane-routed-abstract   LEF and the three timing views of the routed lane
#   make ard_lane-routed-image      its picture for runs/

# Timing views and LEF of the routed partitions, which the top's clock tree and later stages read
ROUTED_ABSTRACTS := $(foreach partition,$(PARTITIONS),\
	$(addprefix $(BUILD)/$(partition)/routed/$(partition),.lef _slow.lib _fast.lib _typ.lib))

# Each rule runs one ORFS stage from the database before it, and never the
# placement, which has its own targets. A changed setting in config.mk reruns
# nothing by itself: remove the database of the first stage that it touches.
ROUTE_STAGES := cts grt route final routed-abstract routed-image
.PHONY: $(foreach level,$(LEVELS),$(addprefix $(level)-,$(ROUTE_STAGES)))

# The router's result depends on the thread count, so it is fixed here. The lane
# routes on 4 threads and the walk, which takes about twice as long, on 8 beside it.
ROUTE_CORES := 4
$(BUILD)/%/results/4_cts.odb $(BUILD)/%/results/5_1_grt.odb: NUM_CORES = $(ROUTE_CORES)
$(BUILD)/%/results/5_route.odb $(BUILD)/%/results/6_final.odb: NUM_CORES = $(ROUTE_CORES)
$(BUILD)/%/results/6_final.gds: NUM_CORES = $(ROUTE_CORES)

WALK_ROUTE_CORES := 8
$(addprefix $(BUILD)/ard_walk/results/,4_cts.odb 5_1_grt.odb 5_route.odb 6_final.odb 6_final.gds): NUM_CORES = $(WALK_ROUTE_CORES)

# The top routes alone, after the partitions, on 12 threads
TOP_ROUTE_CORES := 12
$(BUILD)/koshi_ard/results/5_1_grt.odb $(BUILD)/koshi_ard/results/5_route.odb $(BUILD)/koshi_ard/results/6_final.odb: NUM_CORES = $(TOP_ROUTE_CORES)
$(BUILD)/koshi_ard/results/6_final.gds: NUM_CORES = $(TOP_ROUTE_CORES)

# Clock tree
$(BUILD)/%/results/4_cts.odb: $(BUILD)/%/results/3_5_place_dp.odb \
		flow/scripts/cts_memory_clocks.tcl flow/scripts/post_cts.tcl
	$(call orfs,$*) do-cts

$(BUILD)/koshi_ard/results/4_cts.odb: flow/scripts/top_pre_cts.tcl flow/scripts/top_post_cts.tcl
$(BUILD)/koshi_ard/results/5_1_grt.odb: flow/scripts/top_route_setup.tcl
$(BUILD)/koshi_ard/results/5_route.odb: flow/scripts/top_detail_route_setup.tcl
$(BUILD)/koshi_ard/results/6_final.gds: $(BUILD)/ard_lane/results/6_final.gds $(BUILD)/ard_walk/eco/results/6_final.gds

# Global route
$(BUILD)/%/results/5_1_grt.odb: $(BUILD)/%/results/4_cts.odb flow/scripts/route_margins.tcl
	$(call orfs,$*) do-grt

# Detailed route and fill cells
$(BUILD)/%/results/5_route.odb: $(BUILD)/%/results/5_1_grt.odb
	$(call orfs,$*) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final report, parasitics and GDS
$(BUILD)/%/results/6_final.odb: $(BUILD)/%/results/5_route.odb flow/scripts/final_corners.tcl
	$(call orfs,$*) do-finish

$(BUILD)/%/results/6_final.gds: $(BUILD)/%/results/6_final.odb
	$(call orfs,$*) do-gds

# Keep every stage's database
.PRECIOUS: $(BUILD)/%/results/4_cts.odb $(BUILD)/%/results/5_1_grt.odb $(BUILD)/%/results/5_route.odb \
	$(BUILD)/%/results/6_final.odb $(BUILD)/%/results/6_final.gds

$(addsuffix -cts,$(LEVELS)): %-cts: $(BUILD)/%/results/4_cts.odb
$(addsuffix -grt,$(LEVELS)): %-grt: $(BUILD)/%/results/5_1_grt.odb
$(addsuffix -route,$(LEVELS)): %-route: $(BUILD)/%/results/5_route.odb
$(addsuffix -final,$(LEVELS)): %-final: $(BUILD)/%/results/6_final.gds

# ECO on the routed database, for the levels listed here: its edits and
# incremental routing, then the flow's final report and GDS in build/LEVEL/eco.
# The signed-off database of such a level is build/LEVEL/eco/results/6_final.odb.
# The walk is listed: its ECO upsizes the slow port drivers and adds two hold
# buffers by name (flow/scripts/ard_walk_eco_targets.tcl), and its sign-off
# passes on the result (runs/ard_walk_route.rst). The top's ECO has a script of
# its own in three steps, below (runs/koshi_ard_route.rst).
ECO_LEVELS := ard_walk koshi_ard
final_work = $(if $(filter $(1),$(ECO_LEVELS)),/eco)
.PHONY: $(addsuffix -eco,$(ECO_LEVELS)) koshi_ard-eco-image

$(BUILD)/%/eco/results/6_1_fill.odb: $(BUILD)/%/results/6_final.gds flow/scripts/eco.tcl flow/scripts/%_eco_targets.tcl
	mkdir -p $(BUILD)/$*/eco/results
	$(call orfs,$*) run ECO_RESULTS_DIR=$(BUILD)/$*/eco/results LOG_DIR=$(BUILD)/$*/eco/logs REPORTS_DIR=$(BUILD)/$*/eco/reports \
		RUN_LOG_NAME_STEM=eco RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl
	cp $(BUILD)/$*/results/6_final.sdc $(BUILD)/$*/eco/results/6_1_fill.sdc
	cp $(BUILD)/$*/results/5_route.sdc $(BUILD)/$*/eco/results/5_route.sdc

# The top's ECO runs in three steps, each routed and extracted before the next is measured: the
# clock step (flow/scripts/koshi_ard_eco_clock.tcl, with koshi_ard_eco_common.tcl) on the routed top
# in build/koshi_ard/eco_clock, the hold step (koshi_ard_eco_hold.tcl) on its result in
# build/koshi_ard/eco_hold, both run by flow/scripts/top_eco.tcl, then the setup step
# (flow/scripts/top_eco_setup.tcl) in build/koshi_ard/eco, the signed-off database. Each takes its
# amounts from the database before it, timed one corner and one mode a session with sign-off's SDC:
# hold, clock offsets and the packer's branch (scripts/top_eco_measure.sh), and the paths under
# the setup margin with the hold slack at their cells (scripts/top_eco_setup_measure.sh).
$(BUILD)/koshi_ard/eco_clock/measure.tcl: $(BUILD)/koshi_ard/results/6_final.gds scripts/top_eco_measure.sh \
		flow/scripts/top_eco_measure.tcl flow/scripts/port_registers.tcl constraints/koshi_ard_func.sdc \
		constraints/koshi_ard_shift.sdc
	mkdir -p $(BUILD)/koshi_ard/eco_clock
	scripts/top_eco_measure.sh $(BUILD)/koshi_ard $@

$(BUILD)/koshi_ard/eco_clock/results/6_1_fill.odb: $(BUILD)/koshi_ard/results/6_final.gds flow/scripts/top_eco.tcl \
		flow/scripts/koshi_ard_eco_common.tcl flow/scripts/koshi_ard_eco_clock.tcl flow/scripts/port_registers.tcl \
		$(BUILD)/koshi_ard/eco_clock/measure.tcl
	mkdir -p $(BUILD)/koshi_ard/eco_clock/results
	$(call orfs,koshi_ard) run ECO_RESULTS_DIR=$(BUILD)/koshi_ard/eco_clock/results LOG_DIR=$(BUILD)/koshi_ard/eco_clock/logs \
		REPORTS_DIR=$(BUILD)/koshi_ard/eco_clock/reports RUN_LOG_NAME_STEM=eco RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco.tcl \
		ECO_MEASURE=$(BUILD)/koshi_ard/eco_clock/measure.tcl ECO_STEP=clock
	cp $(BUILD)/koshi_ard/results/6_final.sdc $(BUILD)/koshi_ard/eco_clock/results/6_1_fill.sdc
	cp $(BUILD)/koshi_ard/results/5_route.sdc $(BUILD)/koshi_ard/eco_clock/results/5_route.sdc

$(BUILD)/koshi_ard/eco_hold/measure.tcl: $(BUILD)/koshi_ard/eco_clock/results/6_final.gds scripts/top_eco_measure.sh \
		flow/scripts/top_eco_measure.tcl flow/scripts/port_registers.tcl constraints/koshi_ard_func.sdc \
		constraints/koshi_ard_shift.sdc
	mkdir -p $(BUILD)/koshi_ard/eco_hold
	scripts/top_eco_measure.sh $(BUILD)/koshi_ard/eco_clock $@

$(BUILD)/koshi_ard/eco_hold/results/6_1_fill.odb: $(BUILD)/koshi_ard/eco_clock/results/6_final.gds flow/scripts/top_eco.tcl \
		flow/scripts/koshi_ard_eco_common.tcl flow/scripts/koshi_ard_eco_hold.tcl flow/scripts/port_registers.tcl \
		$(BUILD)/koshi_ard/eco_hold/measure.tcl
	mkdir -p $(BUILD)/koshi_ard/eco_hold/results
	$(call orfs,koshi_ard,/eco_clock) run ECO_RESULTS_DIR=$(BUILD)/koshi_ard/eco_hold/results LOG_DIR=$(BUILD)/koshi_ard/eco_hold/logs \
		REPORTS_DIR=$(BUILD)/koshi_ard/eco_hold/reports RUN_LOG_NAME_STEM=eco RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco.tcl \
		ECO_MEASURE=$(BUILD)/koshi_ard/eco_hold/measure.tcl ECO_STEP=hold
	cp $(BUILD)/koshi_ard/eco_clock/results/6_final.sdc $(BUILD)/koshi_ard/eco_hold/results/6_1_fill.sdc
	cp $(BUILD)/koshi_ard/eco_clock/results/5_route.sdc $(BUILD)/koshi_ard/eco_hold/results/5_route.sdc

$(BUILD)/koshi_ard/eco/measure_setup.tcl: $(BUILD)/koshi_ard/eco_hold/results/6_final.gds scripts/top_eco_setup_measure.sh \
		flow/scripts/top_eco_setup_measure.tcl constraints/koshi_ard_func.sdc constraints/koshi_ard_shift.sdc
	mkdir -p $(BUILD)/koshi_ard/eco
	scripts/top_eco_setup_measure.sh $(BUILD)/koshi_ard/eco_hold $@

$(BUILD)/koshi_ard/eco/results/6_1_fill.odb: $(BUILD)/koshi_ard/eco_hold/results/6_final.gds flow/scripts/top_eco_setup.tcl \
		$(BUILD)/koshi_ard/eco/measure_setup.tcl
	mkdir -p $(BUILD)/koshi_ard/eco/results
	$(call orfs,koshi_ard,/eco_hold) run ECO_RESULTS_DIR=$(BUILD)/koshi_ard/eco/results LOG_DIR=$(BUILD)/koshi_ard/eco/logs \
		REPORTS_DIR=$(BUILD)/koshi_ard/eco/reports RUN_LOG_NAME_STEM=eco RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco_setup.tcl \
		ECO_MEASURE=$(BUILD)/koshi_ard/eco/measure_setup.tcl
	cp $(BUILD)/koshi_ard/eco_hold/results/6_final.sdc $(BUILD)/koshi_ard/eco/results/6_1_fill.sdc
	cp $(BUILD)/koshi_ard/eco_hold/results/5_route.sdc $(BUILD)/koshi_ard/eco/results/5_route.sdc

$(BUILD)/koshi_ard/eco_clock/results/6_final.gds $(BUILD)/koshi_ard/eco_hold/results/6_final.gds: \
		$(BUILD)/koshi_ard/%/results/6_final.gds: $(BUILD)/koshi_ard/%/results/6_1_fill.odb flow/scripts/final_corners.tcl
	$(call orfs,koshi_ard,/$*) do-6_final.sdc do-6_report do-gds

$(foreach step,eco_clock eco_hold eco,$(BUILD)/koshi_ard/$(step)/results/6_1_fill.odb $(BUILD)/koshi_ard/$(step)/results/6_final.gds): \
		NUM_CORES = $(TOP_ROUTE_CORES)
.PRECIOUS: $(foreach step,eco_clock eco_hold,$(BUILD)/koshi_ard/$(step)/results/6_1_fill.odb $(BUILD)/koshi_ard/$(step)/results/6_final.gds)

$(BUILD)/%/eco/results/6_final.gds: $(BUILD)/%/eco/results/6_1_fill.odb flow/scripts/final_corners.tcl
	$(call orfs,$*,/eco) do-6_final.sdc do-6_report do-gds

$(BUILD)/%/eco/results/6_1_fill.odb $(BUILD)/%/eco/results/6_final.gds: NUM_CORES = $(ROUTE_CORES)
$(BUILD)/ard_walk/eco/results/6_1_fill.odb $(BUILD)/ard_walk/eco/results/6_final.gds: NUM_CORES = $(WALK_ROUTE_CORES)
.PRECIOUS: $(BUILD)/%/eco/results/6_1_fill.odb $(BUILD)/%/eco/results/6_final.gds

$(addsuffix -eco,$(ECO_LEVELS)): %-eco: $(BUILD)/%/eco/results/6_final.gds

# Abstracts of the routed partitions, beside the placed ones. Each timing view
# is written in a session with one corner, and the LEF comes with the slow one.
define routed_abstract_rules
$(BUILD)/$(1)/routed/$(1).lef $(BUILD)/$(1)/routed/$(1)_slow.lib &: \
		$(BUILD)/$(1)$(call final_work,$(1))/results/6_final.gds flow/scripts/final_abstract.tcl
	$$(call orfs,$(1),$(call final_work,$(1))) run CORNERS=slow ABSTRACT_DIR=$(BUILD)/$(1)/routed \
		RUN_LOG_NAME_STEM=routed_abstract_slow RUN_SCRIPT=$(CURDIR)/flow/scripts/final_abstract.tcl

$(BUILD)/$(1)/routed/$(1)_fast.lib $(BUILD)/$(1)/routed/$(1)_typ.lib: $(BUILD)/$(1)/routed/$(1)_%.lib: \
		$(BUILD)/$(1)$(call final_work,$(1))/results/6_final.gds flow/scripts/final_abstract.tcl
	$$(call orfs,$(1),$(call final_work,$(1))) run CORNERS=$$* ABSTRACT_DIR=$(BUILD)/$(1)/routed \
		RUN_LOG_NAME_STEM=routed_abstract_$$* RUN_SCRIPT=$(CURDIR)/flow/scripts/final_abstract.tcl

$(1)-routed-abstract: $(addprefix $(BUILD)/$(1)/routed/$(1),.lef _slow.lib _fast.lib _typ.lib)
endef
$(foreach partition,$(PARTITIONS),$(eval $(call routed_abstract_rules,$(partition))))


# The top reads the routed partitions. Their placed views carry the unbuffered clock net's
# latency (over 2 ns at SS), with which the tree builder put 455 BUFx24 on the top's register
# tree, so the top is not started from them.
koshi_ard-floorplan koshi_ard-place: $(ROUTED_ABSTRACTS)

# Picture of each routed partition for the run records
# The top's signed-off database, after its ECO, with the nets that the setup step routed again
koshi_ard-eco-image: $(BUILD)/koshi_ard/eco/results/6_final.gds
	$(call orfs,koshi_ard,/eco) run RUN_LOG_NAME_STEM=routed_image RUN_SCRIPT=$(CURDIR)/flow/scripts/final_image.tcl \
		IMAGE_ECO_LOG=$(BUILD)/koshi_ard/eco/logs/eco.log
	cp $(BUILD)/koshi_ard/eco/reports/koshi_ard_routed.png runs/koshi_ard_routed_eco.png

# The walk's signed-off database, after its ECO, with its clock port's nets in a second colour
.PHONY: ard_walk-eco-image
ard_walk-eco-image: $(BUILD)/ard_walk/eco/results/6_final.gds
	$(call orfs,ard_walk,/eco) run RUN_LOG_NAME_STEM=routed_image RUN_SCRIPT=$(CURDIR)/flow/scripts/final_image.tcl \
		IMAGE_CLOCK_PORTS=clk_core
	cp $(BUILD)/ard_walk/eco/reports/ard_walk_routed.png runs/ard_walk_routed_eco.png

$(addsuffix -routed-image,$(LEVELS)): %-routed-image: $(BUILD)/%/results/6_final.odb
	$(call orfs,$*) run RUN_LOG_NAME_STEM=routed_image RUN_SCRIPT=$(CURDIR)/flow/scripts/final_image.tcl
	cp $(BUILD)/$*/reports/$*_routed.png runs/
