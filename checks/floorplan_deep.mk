.PHONY: check-floorplan-fails-deep

# bad 3.0 bank floorplans
# Each case holds an awk edit of the placed 3.0 bank and a pattern (grep -E) of the finding that the
# edited layout must give.
# The edit reads the DEF twice, so that it can take places from the first pass, and fails when it
# finds nothing to change. FLOORPLAN_DEEP_CASE_DIR names other cases, so that the recipe can be seen
# to fail, and FLOORPLAN_DEEP_DEF and FLOORPLAN_DEEP_SETTINGS another layout with its settings.
FLOORPLAN_DEEP ?= build/floorplan_deep
FLOORPLAN_DEEP_DEF ?= $(DEEP_BANK)/3_place.def
FLOORPLAN_DEEP_CASE_DIR ?= tests/cases
FLOORPLAN_DEEP_SETTINGS ?= flow/rob_bank/settings.tcl $(DEEP_BANK_SETTINGS)
FLOORPLAN_DEEP_CASES = $(notdir $(wildcard $(FLOORPLAN_DEEP_CASE_DIR)/deep_floorplan_*))

check-floorplan-fails-deep: place-bank-deep
	@test -n "$(FLOORPLAN_DEEP_CASES)" || { echo "no case in $(FLOORPLAN_DEEP_CASE_DIR)/deep_floorplan_*"; exit 1; }
	@for case in $(FLOORPLAN_DEEP_CASES); do \
		source=$(FLOORPLAN_DEEP_CASE_DIR)/$$case; out=$(FLOORPLAN_DEEP)/$$case; \
		rm -rf $$out && mkdir -p $$out; \
		awk -f $$source/edit.awk $(FLOORPLAN_DEEP_DEF) $(FLOORPLAN_DEEP_DEF) > $$out/layout.def \
			|| { echo "$$case: the edit of $(FLOORPLAN_DEEP_DEF) failed"; exit 1; }; \
		! cmp -s $(FLOORPLAN_DEEP_DEF) $$out/layout.def || { echo "$$case: the edit left the layout unchanged"; exit 1; }; \
		if CHECK_DESIGN=rob_bank_deep CHECK_DEF=$$out/layout.def \
			CHECK_SETTINGS="$(FLOORPLAN_DEEP_SETTINGS)" \
			openroad -no_splash -exit -log $$out/floorplan_check.log checks/floorplan_check.tcl > /dev/null 2>&1; then \
			echo "$$case: the floorplan check passed a bad input"; exit 1; \
		fi; \
		grep -q "^FLOORPLAN CHECK FAILED" $$out/floorplan_check.log \
			|| { echo "$$case: the floorplan check stopped without a verdict (see $$out/floorplan_check.log)"; exit 1; }; \
		expect="$$(cat $$source/expect)"; \
		test -n "$$expect" || { echo "$$case: no expected finding in $$source/expect"; exit 1; }; \
		grep -m 1 -E "$$expect" $$out/floorplan_check.log | sed "s|^|$$case: |" | grep . \
			|| { echo "$$case: no finding '$$expect'"; exit 1; }; \
		rm $$out/layout.def; \
	done
