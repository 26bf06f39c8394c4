# Hold and transition revision: a scripted ECO on each level's routed base database, in build/LEVEL/rev
#
#   make ard_lane-revision            measure, ECO, final report and GDS of one level's revision
#   make ard_lane-revision-abstract   LEF and timing views of a revised partition, for the top's revision
#   make ard_lane-revision-timing     the result timed with each mode's revision SDC at SS and FF
#   make ard_lane-revision-count      cells added, resized and moved against the base
#   make revision-count-bad           the count failing on a database with cells moved

REVISION_LEVELS := ard_lane ard_walk koshi_ard
REVISION_CONSTRAINTS ?= $(BUILD)/revision/constraints
REVISION_MODES := func shift
REVISION_CORNERS := fast slow

# The base of each level is its signed-off database: the lane's own, the walk's and the top's after
# their ECOs. This file is read before mk/route.mk, so it names them itself.
revision_base_ard_lane := $(BUILD)/ard_lane/results
revision_base_ard_walk := $(BUILD)/ard_walk/eco/results
revision_base_koshi_ard := $(BUILD)/koshi_ard/eco/results

# Thread counts are fixed, as for the base, since the router's result depends on them
revision_cores_ard_lane := 4
revision_cores_ard_walk := 8
revision_cores_koshi_ard := 12

# The top's revision reads the revised partitions' views and layouts
revision_partition_views := $(foreach partition,$(PARTITIONS),\
	$(addprefix $(BUILD)/$(partition)/rev/routed/$(partition),.lef _slow.lib _fast.lib _typ.lib))
revision_partition_gds := $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/rev/results/6_final.gds)
revision_flow_ard_lane :=
revision_flow_ard_walk :=
revision_flow_koshi_ard := PARTITION_VIEW_DIR=rev/routed ADDITIONAL_GDS='$(revision_partition_gds)'
revision_inputs_koshi_ard := $(revision_partition_views) $(revision_partition_gds)

# The walk's ECO removes every signal wire but the clock nets' before routing, since its first round
# with only the touched nets routed again stopped on DRT-1231 at a flop's D pin (runs/revision.rst);
# the lane routes again only what the ECO touched.
revision_reroute_ard_lane := touched
revision_reroute_ard_walk := signal

# The top's first round routes again every signal net but the untouched ones that reach a
# partition's pin, which keep the base's clean wires (revision_eco.tcl, REVISION_REROUTE=partition):
# full routes of the first round left one M2 spacing marker beside a lane's output pins through
# three tries, on the base before the mend and on the base with the ECO of e2b9d97. The second round
# routes again only what it touched: a second full route left such a marker beside u_lane3 through
# three tries (runs/revision.rst)
revision_reroute_ard_lane_1 := $(revision_reroute_ard_lane)
revision_reroute_ard_lane_2 := $(revision_reroute_ard_lane)
revision_reroute_ard_walk_1 := $(revision_reroute_ard_walk)
revision_reroute_ard_walk_2 := $(revision_reroute_ard_walk)
revision_reroute_koshi_ard_1 := partition
revision_reroute_koshi_ard_2 := touched

# The top's retries end with routing obstructions outside its partitions' edges (revision_eco.tcl)
revision_edge_strip_koshi_ard := 0.04

revision_orfs = $(call orfs,$(1),/$(if $(2),$(2),rev)) NUM_CORES=$(revision_cores_$(1)) $(revision_flow_$(1)) \
	$(if $(revision_edge_strip_$(1)),REVISION_EDGE_STRIP=$(revision_edge_strip_$(1)))

.PHONY: $(foreach level,$(REVISION_LEVELS),$(level)-revision $(level)-revision-timing $(level)-revision-count)
.PHONY: $(addsuffix -revision-abstract,$(PARTITIONS)) revision-count-bad

# One round of the ECO: level, its folder under the level's build, the folder of the database that
# it reads (6_final.odb with its extraction), its number, and the flow's steps after it
define revision_round
# Hold endpoints of the round's input in each mode at each corner, with that mode's revision SDC
$(foreach mode,$(REVISION_MODES),$(foreach corner,$(REVISION_CORNERS),$(BUILD)/$(1)/$(2)/measure/$(mode)_$(corner)_hold.tsv)): \
		$(BUILD)/$(1)/$(2)/measure/%_hold.tsv: $(3)/6_final.odb flow/scripts/revision_measure.tcl \
		$(REVISION_CONSTRAINTS)/$(1)_func.sdc $(REVISION_CONSTRAINTS)/$(1)_shift.sdc $(revision_inputs_$(1))
	$$(call revision_orfs,$(1),$(2)) run CORNERS=$$(lastword $$(subst _, ,$$*)) REVISION_MODE=$$(firstword $$(subst _, ,$$*)) \
		REVISION_ODB=$(3)/6_final.odb REVISION_SPEF=$(3)/6_final.spef \
		REVISION_SDC=$(REVISION_CONSTRAINTS)/$(1)_$$(firstword $$(subst _, ,$$*)).sdc REVISION_OUT=$(BUILD)/$(1)/$(2)/measure \
		RUN_LOG_NAME_STEM=measure_$$* RUN_SCRIPT=$(CURDIR)/flow/scripts/revision_measure.tcl
	grep -q '^REVISION MEASURE DONE $$*$$$$' $(BUILD)/$(1)/$(2)/logs/measure_$$*.log

# Edits, placement and routing
$(BUILD)/$(1)/$(2)/results/6_1_fill.odb: $(3)/6_final.odb $(BUILD)/$(1)/rev/base/6_final.odb flow/scripts/revision_eco.tcl \
		$(REVISION_CONSTRAINTS)/$(1)_flow.sdc \
		$(foreach mode,$(REVISION_MODES),$(foreach corner,$(REVISION_CORNERS),$(BUILD)/$(1)/$(2)/measure/$(mode)_$(corner)_hold.tsv))
	rm -f $$@
	mkdir -p $(BUILD)/$(1)/$(2)/results
	$$(call revision_orfs,$(1),$(2)) run RESULTS_DIR=$(3) ECO_RESULTS_DIR=$(BUILD)/$(1)/$(2)/results \
		REVISION_SDC=$(REVISION_CONSTRAINTS)/$(1)_flow.sdc REVISION_MEASURE=$(BUILD)/$(1)/$(2)/measure REVISION_ROUND=$(4) \
		REVISION_ORIGIN=$(BUILD)/$(1)/rev/base/6_final.odb \
		REVISION_REROUTE=$(revision_reroute_$(1)_$(4)) RUN_LOG_NAME_STEM=revision_eco RUN_SCRIPT=$(CURDIR)/flow/scripts/revision_eco.tcl
	test -f $$@
	cp $(BUILD)/$(1)/$(2)/results/6_1_fill.sdc $(BUILD)/$(1)/$(2)/results/5_route.sdc

# Final report and extraction, as for the base's ECO levels, and the GDS of the last round
$(BUILD)/$(1)/$(2)/results/$(6): $(BUILD)/$(1)/$(2)/results/6_1_fill.odb flow/scripts/final_corners.tcl $(revision_inputs_$(1))
	$$(call revision_orfs,$(1),$(2)) $(5)
endef

define revision_rules
# Copy of the base, which the revision reads and counts against
$(BUILD)/$(1)/rev/base/6_final.odb: $(revision_base_$(1))/6_final.gds
	mkdir -p $(BUILD)/$(1)/rev/base
	cp $(revision_base_$(1))/6_final.spef $(revision_base_$(1))/6_final.sdc $(BUILD)/$(1)/rev/base/
	cp $(revision_base_$(1))/6_final.odb $$@

# The first round times the edited nets on their old wires and estimates; the second reads the
# first's routed extraction and mends what it left (runs/revision.rst)
$(call revision_round,$(1),rev1,$(BUILD)/$(1)/rev/base,1,do-6_final.sdc do-6_report,6_final.odb)
$(call revision_round,$(1),rev,$(BUILD)/$(1)/rev1/results,2,do-6_final.sdc do-6_report do-gds,6_final.gds)
$(BUILD)/$(1)/rev1/results/6_final.spef: $(BUILD)/$(1)/rev1/results/6_final.odb

# The result with each mode's revision SDC at each corner
$(BUILD)/$(1)/rev/timing/%.txt: $(BUILD)/$(1)/rev/results/6_final.gds flow/scripts/revision_measure.tcl \
		$(REVISION_CONSTRAINTS)/$(1)_func.sdc $(REVISION_CONSTRAINTS)/$(1)_shift.sdc
	$$(call revision_orfs,$(1),rev) run CORNERS=$$(lastword $$(subst _, ,$$*)) REVISION_MODE=$$(firstword $$(subst _, ,$$*)) \
		REVISION_ODB=$(BUILD)/$(1)/rev/results/6_final.odb REVISION_SPEF=$(BUILD)/$(1)/rev/results/6_final.spef \
		REVISION_SDC=$(REVISION_CONSTRAINTS)/$(1)_$$(firstword $$(subst _, ,$$*)).sdc REVISION_OUT=$(BUILD)/$(1)/rev/timing \
		RUN_LOG_NAME_STEM=timing_$$* RUN_SCRIPT=$(CURDIR)/flow/scripts/revision_measure.tcl
	grep -q '^REVISION MEASURE DONE $$*$$$$' $(BUILD)/$(1)/rev/logs/timing_$$*.log

$(1)-revision: $(BUILD)/$(1)/rev/results/6_final.gds
$(1)-revision-timing: $(foreach mode,$(REVISION_MODES),$(foreach corner,$(REVISION_CORNERS),$(BUILD)/$(1)/rev/timing/$(mode)_$(corner).txt))
	cat $$^
$(1)-revision-count: $(BUILD)/$(1)/rev/results/6_final.gds
	scripts/revision_count.sh $(1) $(BUILD)/$(1)/rev/base/6_final.odb $(BUILD)/$(1)/rev/results/6_final.odb
endef
$(foreach level,$(REVISION_LEVELS),$(eval $(call revision_rules,$(level))))

# Abstracts of a revised partition for the top's revision, one corner a session. Its LEF must be the
# base's routed LEF exactly, as pins, outline and the used layers are frozen.
define revision_abstract_rules
$(BUILD)/$(1)/rev/routed/$(1).lef $(BUILD)/$(1)/rev/routed/$(1)_slow.lib &: $(BUILD)/$(1)/rev/results/6_final.gds \
		flow/scripts/final_abstract.tcl
	$$(call revision_orfs,$(1)) run CORNERS=slow ABSTRACT_DIR=$(BUILD)/$(1)/rev/routed \
		RUN_LOG_NAME_STEM=revision_abstract_slow RUN_SCRIPT=$(CURDIR)/flow/scripts/final_abstract.tcl
	cmp $(BUILD)/$(1)/rev/routed/$(1).lef $(BUILD)/$(1)/routed/$(1).lef

$(BUILD)/$(1)/rev/routed/$(1)_fast.lib $(BUILD)/$(1)/rev/routed/$(1)_typ.lib: $(BUILD)/$(1)/rev/routed/$(1)_%.lib: \
		$(BUILD)/$(1)/rev/results/6_final.gds flow/scripts/final_abstract.tcl
	$$(call revision_orfs,$(1)) run CORNERS=$$* ABSTRACT_DIR=$(BUILD)/$(1)/rev/routed \
		RUN_LOG_NAME_STEM=revision_abstract_$$* RUN_SCRIPT=$(CURDIR)/flow/scripts/final_abstract.tcl

$(1)-revision-abstract: $(addprefix $(BUILD)/$(1)/rev/routed/$(1),.lef _slow.lib _fast.lib _typ.lib)
endef
$(foreach partition,$(PARTITIONS),$(eval $(call revision_abstract_rules,$(partition))))

.PRECIOUS: $(foreach level,$(REVISION_LEVELS),$(foreach round,rev1 rev,$(BUILD)/$(level)/$(round)/results/6_1_fill.odb) \
	$(BUILD)/$(level)/rev1/results/6_final.odb $(BUILD)/$(level)/rev/results/6_final.gds)

# The count on the lane's revision against a copy of its base with 2% of its cells moved one site
revision-count-bad: $(BUILD)/ard_lane/rev/results/6_final.gds
	rm -rf $(BUILD)/checks/bad/revision_count
	mkdir -p $(BUILD)/checks/bad/revision_count
	MOVE_ODB=$(BUILD)/ard_lane/rev/base/6_final.odb MOVE_SHARE=0.02 MOVE_OUT=$(BUILD)/checks/bad/revision_count/6_final.odb \
	  openroad -exit -no_init -no_splash tests/own_checks/move_cells.tcl
	! scripts/revision_count.sh ard_lane $(BUILD)/checks/bad/revision_count/6_final.odb $(BUILD)/ard_lane/rev/results/6_final.odb \
	  >$(BUILD)/checks/bad/revision_count.log
	cat $(BUILD)/checks/bad/revision_count.log
	grep -q '^REVISION COUNT FAIL .*moved' $(BUILD)/checks/bad/revision_count.log
