.PHONY: checks-1.2 checks-full-metal-trial checks-fails-1.2 case-utilization_freeze_far case-utilization_own_missing \
	case-utilization_own_unreadable

# the own checks of release 1.2 and of its metal-only trial
# Release 1.2 is checked against the targets of release 1.0, whose outlines it keeps, with its pins
# against its own tables and the spare checks' region rule. The bank's outline was fixed at the 1.0
# freeze, so the start utilization judges the 1.0 synthesis in the 1.2 core and prints the start of
# the 1.2 synthesis beside it. The trial is checked as a merged layout with its own sign-off runs and
# without handoff-sdc, as the 2.1 trial is.
CHECKS_FULL = $(CHECKS)/full
CHECKS_FULL_METAL = $(CHECKS)/full_metal_trial
FULL_FREEZE_SYNTH = $(BANK)/synth/rob_bank.v

release12_checks = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	CHECK_TOP_LIMITS=signoff/rob_top.limits.toml CHECK_START_UTILIZATION=56 \
	BANK_SYNTH=$(FULL_FREEZE_SYNTH) CHECK_PIN_TABLES=doc/pins/full

# The spare checks run even where one of the others failed, so that one run prints every line.
checks-1.2: spares-source
	@status=0; \
	$(release12_checks) CHECKS=$(CHECKS_FULL) CHECK_BANK=$(FULL_BANK) CHECK_TOP=$(FULL_TOP) \
		CHECK_OWN_SYNTH=$(FULL_BANK)/synth/rob_bank.v \
		SIGNOFF_BANK=build/signoff/rob_bank_full SIGNOFF_TOP=build/signoff/rob_top_full \
		HANDOFF_CHECKED=$(HANDOFF_FULL) \
		RESET_RTL="$(ECO_BANK_RTL) $(SPARES_TOP_RTL) $(PLL_MODEL) $(SRAM_MODEL) $(CHECKS_FULL)/cells/kit_R.v" \
		checks CHECK_NAMES="$(CHECK_NAMES) $(CHECK_OUTLINE_NAMES)" || status=1; \
	$(MAKE) --no-print-directory checks-spares CHECKS=$(CHECKS_FULL) CHECK_BANK=$(FULL_BANK) CHECK_TOP=$(FULL_TOP) \
		CHECK_SPARE_REGIONS=1 || status=1; \
	test $$status -eq 0

checks-full-metal-trial: full-metal-source
	@status=0; \
	$(release12_checks) CHECKS=$(CHECKS_FULL_METAL) CHECK_BANK=$(FULL_METAL_BANK) CHECK_TOP=$(FULL_METAL_TOP) \
		CHECK_OWN_SYNTH=$(FULL_METAL_BANK)/synth/rob_bank.v \
		SIGNOFF_BANK=build/signoff/rob_bank_full_metal_trial SIGNOFF_TOP=build/signoff/rob_top_full_metal_trial \
		RESET_RTL="$(FULL_METAL_BANK_RTL) $(FULL_METAL_TOP_RTL) $(PLL_MODEL) $(SRAM_MODEL) $(CHECKS_FULL_METAL)/cells/kit_R.v" \
		checks CHECK_NAMES="$(filter-out handoff-sdc,$(CHECK_NAMES)) $(CHECK_OUTLINE_NAMES)" || status=1; \
	$(MAKE) --no-print-directory checks-spares CHECKS=$(CHECKS_FULL_METAL) CHECK_BANK=$(FULL_METAL_BANK) \
		CHECK_TOP=$(FULL_METAL_TOP) CHECK_SPARE_REGIONS=1 \
		CHECK_SPARES_USED_rob_bank=$(FULL_METAL_BANK)/reports/metal_used.txt \
		CHECK_SPARES_USED_rob_top=$(FULL_METAL_TOP)/reports/metal_used.txt || status=1; \
	test $$status -eq 0

# failing cases of the start utilization with a netlist of its own
# Each case runs on the layout of utilization_start_56, whose cells fill its core to 56%. The judged
# netlist is that layout's own or, in utilization_freeze_far, the two inverters of
# utilization_low_start. The other netlist is missing in utilization_own_missing and holds no cell of
# the kit in utilization_own_unreadable.
FULL_CASES := utilization_freeze_far utilization_own_missing utilization_own_unreadable
FULL_CASE_LAYOUT := tests/cases/utilization_start_56/layout.def
FULL_CASE_SYNTH := tests/cases/utilization_start_56/synth.v

checks-fails-1.2:
	@mkdir -p $(CHECKS)/cases
	@failed=0; \
	for case in $(FULL_CASES); do \
		log=$(CHECKS)/cases/$$case.log; \
		expect="$$(cat tests/cases/$$case/expect 2> /dev/null)"; \
		if [ -z "$$expect" ]; then \
			echo "$$case: no expected finding"; failed=$$((failed + 1)); \
		elif $(CHECK_MAKE) case-$$case > $$log 2>&1; then \
			echo "$$case: the check passed a bad input"; failed=$$((failed + 1)); \
		elif grep -qF "$$expect" $$log; then \
			echo "$$case: failed as expected"; \
		else \
			echo "$$case: no finding '$$expect' (see $$log)"; failed=$$((failed + 1)); \
		fi; \
	done; \
	test $$failed -eq 0

$(addprefix case-,$(FULL_CASES)): LEVEL_DEF_rob_bank = $(FULL_CASE_LAYOUT)
$(addprefix case-,$(FULL_CASES)): BANK_SYNTH = $(FULL_CASE_SYNTH)
$(addprefix case-,$(FULL_CASES)): CHECK_START_UTILIZATION = 56
case-utilization_freeze_far: BANK_SYNTH = tests/cases/utilization_low_start/synth.v
case-utilization_freeze_far: export CHECK_OWN_SYNTH = $(FULL_CASE_SYNTH)
case-utilization_own_missing: export CHECK_OWN_SYNTH = tests/cases/utilization_own_missing/synth.v
case-utilization_own_unreadable: export CHECK_OWN_SYNTH = tests/cases/utilization_own_unreadable/synth.v

$(addprefix case-,$(FULL_CASES)):
	@$(call layout_target,rob_bank,utilization,$(subst -,_,$@))
