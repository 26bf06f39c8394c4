# Sign-off of every level from a clean checkout, outside CI
#
#   make signoff              synthesis to GDS of every level, then signoff and the own checks
#   make signoff-ard_lane     signoff run of one level on its present build
#
# The partitions run side by side, and the top starts from their routed
# abstracts.

SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_CORES := 4

.PHONY: signoff layouts $(addprefix signoff-,$(LEVELS)) $(addprefix layout-,$(PARTITIONS))

$(addprefix layout-,$(PARTITIONS)): layout-%:
	$(MAKE) $*-synth
	$(MAKE) $*-place
	$(MAKE) $*-final
	$(MAKE) $*-routed-abstract

layouts:
	$(MAKE) -j2 $(addprefix layout-,$(PARTITIONS))
	$(MAKE) koshi_ard-synth
	$(MAKE) koshi_ard-place
	$(MAKE) koshi_ard-final
	$(MAKE) koshi_ard-eco

$(addprefix signoff-,$(LEVELS)): signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$* --record

signoff: layouts
	status=0; \
	for level in $(LEVELS); do \
	  $(MAKE) signoff-$$level || status=1; \
	done; \
	$(MAKE) -k checks check-flat-timing || status=1; \
	exit $$status
