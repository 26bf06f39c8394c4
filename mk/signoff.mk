# Sign-off of every level from a clean checkout, outside CI
#
#   make signoff              synthesis to GDS of every level and its revision, then signoff and the own checks
#   make signoff-ard_lane     signoff run of one level on its present build
#   make signoff-ard_lane_rev signoff run of one level's hold and transition revision
#   make signoff RELEASE=1    the same, with sign-off's release bars (--release) at
#                             every level that has no row of its own in signoff/pending,
#                             against the committed record, which it leaves as it is
#
# The partitions and the top's synthesis run side by side. Each partition's
# sign-off and revision run as soon as its layout is done, while the top builds
# from the partitions' routed abstracts. The top's revision reads the revised
# partitions' abstracts. The own checks run last, on sign-off's databases.
# Thread counts are fixed, so that a rebuild repeats the layouts.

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

signoff-koshi_ard signoff-koshi_ard_rev: SIGNOFF_CORES = 12
# A plain run writes its figures to the record (runs/signoff.csv). A release run
# compares them with the committed record, so it writes none; it takes nothing
# as open, so a level with a pending row of its own keeps the plain run, whose
# verdict then says OPEN.
signoff_flags = $(if $(RELEASE),$(if $(shell grep -q '^$(1):' signoff/pending && echo open),,--release),--record)
$(addprefix signoff-,$(LEVELS) $(addsuffix _rev,$(LEVELS))): signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$* $(call signoff_flags,$*)

$(addprefix signed-,$(LEVELS)): signed-%: layout-%
	$(call timed,$* sign-off,$(MAKE) signoff-$*)

# Hold and transition revision, a scripted ECO on each level's base database (mk/revision_eco.mk)
.PHONY: $(addprefix revised-,$(LEVELS)) $(addprefix signed-rev-,$(LEVELS))
$(addprefix revised-,$(PARTITIONS)): revised-%: layout-%
	$(call timed,$* revision,$(MAKE) $*-revision $*-revision-abstract)

revised-koshi_ard: layout-koshi_ard $(addprefix revised-,$(PARTITIONS))
	$(call timed,koshi_ard revision,$(MAKE) koshi_ard-revision)

$(addprefix signed-rev-,$(LEVELS)): signed-rev-%: revised-%
	$(call timed,$* revision sign-off,$(MAKE) signoff-$*_rev)

signoff:
	rm -f $(STAGE_TIMES)
	status=0; \
	$(MAKE) revision-constraints || status=1; \
	$(MAKE) -j8 -k $(addprefix signed-,$(LEVELS)) $(addprefix signed-rev-,$(LEVELS)) || status=1; \
	start=$$(date +%s); \
	checks=0; \
	$(MAKE) -j4 -k checks check-flat-timing checks-rev check-flat-timing-rev check-mutant-proofs || checks=1; \
	printf '%s\t%s\t%s\t%s\n' 'own checks' $$start $$(date +%s) $$checks >>$(STAGE_TIMES); \
	[ $$checks = 0 ] || status=1; \
	scripts/stage_times.sh $(BUILD) >$(BUILD)/stage_times.txt; \
	cat $(BUILD)/stage_times.txt; \
	exit $$status
