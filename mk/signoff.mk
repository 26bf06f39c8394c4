# Sign-off of every level from a clean checkout, outside CI
#
#   make signoff              synthesis to GDS of every level, then signoff and the own checks
#   make signoff-ard_lane     signoff run of one level on its present build
#
# The partitions and the top's synthesis run side by side. Each partition's
# sign-off runs as soon as its layout is done, while the top builds from the
# partitions' routed abstracts, and the own checks run last, on sign-off's
# databases. Thread counts are fixed, so that a rebuild repeats the layouts.

SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_CORES := 4
STAGE_TIMES := $(BUILD)/stage_times.tsv

# One line a phase in STAGE_TIMES: name, start and end in seconds
define timed
	start=$$(date +%s); $(2); status=$$?; \
	printf '%s\t%s\t%s\t%s\n' '$(1)' $$start $$(date +%s) $$status >>$(STAGE_TIMES); \
	exit $$status
endef

.PHONY: signoff layouts $(addprefix signoff-,$(LEVELS)) $(addprefix layout-,$(LEVELS)) $(addprefix signed-,$(LEVELS))

$(addprefix layout-,$(PARTITIONS)): layout-%:
	$(call timed,$* synthesis,$(MAKE) $*-synth)
	$(call timed,$* floorplan and placement,$(MAKE) $*-place)
	$(call timed,$* clock tree to GDS,$(MAKE) $*-final)
	$(call timed,$* routed abstract,$(MAKE) $*-routed-abstract)

layout-koshi_ard: layout-ard_lane layout-ard_walk
	$(call timed,koshi_ard floorplan and placement,$(MAKE) koshi_ard-place)
	$(call timed,koshi_ard clock tree to GDS,$(MAKE) koshi_ard-final)
	$(call timed,koshi_ard ECO,$(MAKE) koshi_ard-eco)

# The top's synthesis needs no partition, so it runs beside them
.PHONY: synth-koshi_ard
synth-koshi_ard:
	$(call timed,koshi_ard synthesis,$(MAKE) koshi_ard-synth)
layout-koshi_ard: synth-koshi_ard

layouts:
	$(MAKE) -j4 layout-koshi_ard

signoff-koshi_ard: SIGNOFF_CORES = 12
$(addprefix signoff-,$(LEVELS)): signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$* --record

$(addprefix signed-,$(LEVELS)): signed-%: layout-%
	$(call timed,$* sign-off,$(MAKE) signoff-$*)

signoff:
	rm -f $(STAGE_TIMES)
	status=0; \
	$(MAKE) -j6 -k $(addprefix signed-,$(LEVELS)) || status=1; \
	start=$$(date +%s); \
	$(MAKE) -j4 -k checks check-flat-timing || status=1; \
	printf '%s\t%s\t%s\t%s\n' 'own checks' $$start $$(date +%s) $$status >>$(STAGE_TIMES); \
	scripts/stage_times.sh $(BUILD) >$(BUILD)/stage_times.txt; \
	cat $(BUILD)/stage_times.txt; \
	exit $$status
