# Constraints of the long-life revision
#
#   make revision-constraints   every level's SDC by mode in build/revision/constraints

REVISION_SDC_DIR := $(BUILD)/revision/constraints
REVISION_SDC_PATCH := eco/revision_constraints.patch
REVISION_SDC_NAMES := $(foreach level,$(LEVELS),$(foreach mode,func shift flow,$(level)_$(mode).sdc))
REVISION_SDC := $(addprefix $(REVISION_SDC_DIR)/,$(REVISION_SDC_NAMES))

.PHONY: revision-constraints
revision-constraints: $(REVISION_SDC)

# The patch is applied to copies of the base SDCs, and each copy is then compared with its base. Only the
# hold uncertainty (5 to 10 ps) and the data transition (150 to 110 ps) may change, and in a flow SDC only
# the functional SDC that it sources, so a patch that touches anything else, or misses one of these, stops here.
$(REVISION_SDC) &: $(addprefix constraints/,$(REVISION_SDC_NAMES)) $(REVISION_SDC_PATCH)
	rm -rf $(REVISION_SDC_DIR) $(REVISION_SDC_DIR).work
	mkdir -p $(REVISION_SDC_DIR).work/constraints
	cp $(addprefix constraints/,$(REVISION_SDC_NAMES)) $(REVISION_SDC_DIR).work/constraints/
	patch -p1 --fuzz=0 --forward --no-backup-if-mismatch --reject-file=- \
		-d $(REVISION_SDC_DIR).work <$(REVISION_SDC_PATCH)
	test "$$(cd $(REVISION_SDC_DIR).work && find . -type f | LC_ALL=C sort)" = \
		"$$(for name in $(REVISION_SDC_NAMES); do echo ./constraints/$$name; done | LC_ALL=C sort)" || \
		{ echo "REVISION CONSTRAINTS FAIL: the patch adds or removes files"; exit 1; }

	cd $(REVISION_SDC_DIR).work && for name in $(REVISION_SDC_NAMES); do \
		awk -v flow=$$(case $$name in *_flow.sdc) echo 1;; *) echo 0;; esac) ' \
			/^set_clock_uncertainty -hold 5 / { print "< " $$0; sub(/-hold 5 /, "-hold 10 "); print "> " $$0; hold++ } \
			$$0 == "set_max_transition 150 [current_design]" { print "< " $$0; print "> set_max_transition 110 [current_design]"; slew++ } \
			/^source \$$::env\(PROJECT_DIR\)\/constraints\/[a-z_]+_func\.sdc$$/ { print "< " $$0; sub(/\/constraints\//, "/build/revision/constraints/"); print "> " $$0; base++ } \
			END { exit flow ? base != 1 || hold || slew : hold < 1 || slew != 1 || base }' \
			$(CURDIR)/constraints/$$name >$$name.changes || \
			{ echo "REVISION CONSTRAINTS FAIL: constraints/$$name lacks a line that the revision changes"; exit 1; }; \
		LC_ALL=C sort $$name.changes >$$name.expected; \
		diff $(CURDIR)/constraints/$$name constraints/$$name | grep '^[<>]' | LC_ALL=C sort >$$name.found; \
		diff $$name.expected $$name.found >/dev/null || \
			{ echo "REVISION CONSTRAINTS FAIL: $$name differs from its base in more than the revision's figures"; \
			diff $(CURDIR)/constraints/$$name constraints/$$name; exit 1; }; \
	done

	mv $(REVISION_SDC_DIR).work/constraints $(REVISION_SDC_DIR)
	rm -rf $(REVISION_SDC_DIR).work
