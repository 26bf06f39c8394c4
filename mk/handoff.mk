# Hand-off views for chip integration
#
#   make handoff                  every level, base and revision
#   make handoff-ard_lane         one level, from the database that signed off
#   make handoff-ard_lane_rev     one level, from its hold and transition revision
#
# Views go to build/handoff/LEVEL and build/handoff/LEVEL_rev, logs to build/handoff/work.

HANDOFF := $(BUILD)/handoff
HANDOFF_CORES := 4
HANDOFF_LEVELS := ard_lane ard_walk koshi_ard
HANDOFF_NAMES := $(HANDOFF_LEVELS) $(addsuffix _rev,$(HANDOFF_LEVELS))

# Sources. The base views come from the files that each level's sign-off
# configuration names under [files], the revision's from build/LEVEL/rev with
# the revision's SDC. The SPEF and the flow's SDC lie beside the database.
signed_file = $(shell awk -F'"' '/^\[/ { section = $$0 } section == "[files]" && $$1 ~ /^$(2) *= *$$/ { print $$2 }' \
	signoff/$(1).toml)

$(foreach level,$(HANDOFF_LEVELS),\
	$(eval handoff_odb_$(level) := $(abspath $(call signed_file,$(level),odb)))\
	$(eval handoff_gds_$(level) := $(abspath $(call signed_file,$(level),gds)))\
	$(eval handoff_constraints_$(level) := $(CURDIR)/constraints)\
	$(eval handoff_odb_$(level)_rev := $(BUILD)/$(level)/rev/results/6_final.odb)\
	$(eval handoff_gds_$(level)_rev := $(BUILD)/$(level)/rev/results/6_final.gds)\
	$(eval handoff_constraints_$(level)_rev := $(BUILD)/revision/constraints))

handoff_level = $(patsubst %_rev,%,$(1))
handoff_revision = $(patsubst $(call handoff_level,$(1))%,%,$(1))
handoff_inputs = $(handoff_odb_$(1)) $(handoff_gds_$(1)) $(dir $(handoff_odb_$(1)))6_final.spef \
	$(dir $(handoff_odb_$(1)))6_final.sdc \
	$(foreach mode,func shift,$(handoff_constraints_$(1))/$(call handoff_level,$(1))_$(mode).sdc)

# The top reads its partitions by their hand-off Liberty of the same revision,
# which are written as the abstracts that its flow and sign-off read.
handoff_partition_libs = $(foreach partition,$(PARTITIONS),$(HANDOFF)/$(partition)$(2)/$(partition)_$(1).lib)
handoff_libraries = $(if $(filter koshi_ard,$(call handoff_level,$(1))), \
	SLOW_LIB_FILES='$$(WC_NLDM_LIB_FILES) $(call handoff_partition_libs,ss,$(call handoff_revision,$(1)))' \
	TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(call handoff_partition_libs,tt,$(call handoff_revision,$(1)))' \
	FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES) $(call handoff_partition_libs,ff,$(call handoff_revision,$(1)))')

# One openroad session a corner for the Liberty views, as for the partitions'
# abstracts, and one a mode and corner for the SDC, because sign-off chooses
# the port budgets' reference register at each corner in a session of its own
handoff_session = $(call orfs,$(call handoff_level,$(1))) run \
	RESULTS_DIR=$(HANDOFF)/work/$(1) LOG_DIR=$(HANDOFF)/work/$(1) REPORTS_DIR=$(HANDOFF)/work/$(1) \
	OBJECTS_DIR=$(HANDOFF)/work/$(1) NUM_CORES=$(HANDOFF_CORES) $(call handoff_libraries,$(1)) \
	HANDOFF_NAME=$(1) HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_WORK=$(HANDOFF)/work/$(1) \
	HANDOFF_ODB=$(handoff_odb_$(1)) \
	HANDOFF_SPEF=$(dir $(handoff_odb_$(1)))6_final.spef HANDOFF_FLOW_SDC=$(dir $(handoff_odb_$(1)))6_final.sdc

# A missing or stale input stops the target before anything is written. The
# SPEF of every corner is a copy of the flow's one extraction, because ASAP7
# has one set of extraction rules.
define handoff_rules
.PHONY: handoff-$(1)
handoff-$(1):
	@status=0; \
	for file in $(call handoff_inputs,$(1)); do \
	  if [ ! -s $$$$file ]; then echo "handoff-$(1): $$$$file is missing" >&2; status=1; fi; \
	done; \
	spef=$(dir $(handoff_odb_$(1)))6_final.spef; \
	if [ -s $$$$spef ] && [ $$$$spef -ot $(handoff_odb_$(1)) ]; then \
	  echo "handoff-$(1): $$$$spef is older than $(handoff_odb_$(1))" >&2; status=1; \
	fi; \
	if [ $$$$status -ne 0 ]; then echo "handoff-$(1): no views written" >&2; fi; \
	exit $$$$status
	rm -rf $(HANDOFF)/$(1) $(HANDOFF)/work/$(1)
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/work/$(1)
	for corner in slow:ss typ:tt fast:ff; do \
	  $$(call handoff_session,$(1)) CORNERS=$$$${corner%:*} HANDOFF_CORNER=$$$${corner#*:} \
	    RUN_LOG_NAME_STEM=views_$$$${corner#*:} RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_views.tcl || exit 1; \
	  for mode in func shift; do \
	    $$(call handoff_session,$(1)) CORNERS=$$$${corner%:*} HANDOFF_CORNER=$$$${corner#*:} HANDOFF_MODE=$$$$mode \
	      HANDOFF_MODE_SDC=$(handoff_constraints_$(1))/$(call handoff_level,$(1))_$$$$mode.sdc \
	      RUN_LOG_NAME_STEM=sdc_$$$${mode}_$$$${corner#*:} RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_sdc.tcl || exit 1; \
	  done; \
	done
	cp $(handoff_gds_$(1)) $(HANDOFF)/$(1)/$(call handoff_level,$(1)).gds
	for corner in ss tt ff; do \
	  cp $(dir $(handoff_odb_$(1)))6_final.spef $(HANDOFF)/$(1)/$(call handoff_level,$(1))_$$$$corner.spef || exit 1; \
	done
	printf '%s\t%s\n' commit "$$$$(git rev-parse HEAD)$$$$(git diff --quiet HEAD || echo ' with local changes')" \
	  $(foreach file,$(call handoff_inputs,$(1)),source $(patsubst $(CURDIR)/%,%,$(file))) >$(HANDOFF)/$(1)/sources.tsv
	ls -l $(HANDOFF)/$(1)
endef
$(foreach name,$(HANDOFF_NAMES),$(eval $(call handoff_rules,$(name))))

handoff-koshi_ard: handoff-ard_lane handoff-ard_walk
handoff-koshi_ard_rev: handoff-ard_lane_rev handoff-ard_walk_rev

.PHONY: handoff
handoff: $(addprefix handoff-,$(HANDOFF_NAMES))
