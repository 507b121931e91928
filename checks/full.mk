.PHONY: checks-1.2 checks-full-metal-trial checks-1.3 checks-fails-1.2 case-utilization_freeze_far case-utilization_own_missing \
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
		checks CHECK_NAMES="$(CHECK_NAMES) $(CHECK_OUTLINE_NAMES) clock-slew" || status=1; \
	$(MAKE) --no-print-directory checks-spares CHECKS=$(CHECKS_FULL) CHECK_BANK=$(FULL_BANK) CHECK_TOP=$(FULL_TOP) \
		CHECK_SPARE_REGIONS=1 || status=1; \
	test $$status -eq 0

checks-full-metal-trial: full-metal-source
	@status=0; \
	$(release12_checks) CHECKS=$(CHECKS_FULL_METAL) CHECK_BANK=$(FULL_METAL_BANK) CHECK_TOP=$(FULL_METAL_TOP) \
		CHECK_OWN_SYNTH=$(FULL_METAL_BANK)/synth/rob_bank.v \
		SIGNOFF_BANK=build/signoff/rob_bank_full_metal_trial SIGNOFF_TOP=build/signoff/rob_top_full_metal_trial \
		RESET_RTL="$(FULL_METAL_BANK_RTL) $(FULL_METAL_TOP_RTL) $(PLL_MODEL) $(SRAM_MODEL) $(CHECKS_FULL_METAL)/cells/kit_R.v" \
		checks CHECK_NAMES="$(filter-out handoff-sdc,$(CHECK_NAMES)) $(CHECK_OUTLINE_NAMES) clock-slew" || status=1; \
	$(MAKE) --no-print-directory checks-spares CHECKS=$(CHECKS_FULL_METAL) CHECK_BANK=$(FULL_METAL_BANK) \
		CHECK_TOP=$(FULL_METAL_TOP) CHECK_SPARE_REGIONS=1 \
		CHECK_SPARES_USED_rob_bank=$(FULL_METAL_BANK)/reports/metal_used.txt \
		CHECK_SPARES_USED_rob_top=$(FULL_METAL_TOP)/reports/metal_used.txt || status=1; \
	test $$status -eq 0

# Release 1.3 keeps the outlines, floorplans and pins of 1.2 and is checked as 1.2 is, with its own
# sign-off runs and hand-off.
CHECKS_DUPLICATE_ACK = $(CHECKS)/duplicate_ack

checks-1.3: duplicate-ack-source
	@status=0; \
	$(release12_checks) CHECKS=$(CHECKS_DUPLICATE_ACK) CHECK_BANK=$(DUPLICATE_ACK_BANK) CHECK_TOP=$(DUPLICATE_ACK_TOP) \
		CHECK_OWN_SYNTH=$(DUPLICATE_ACK_BANK)/synth/rob_bank.v \
		SIGNOFF_BANK=build/signoff/rob_bank_duplicate_ack SIGNOFF_TOP=build/signoff/rob_top_duplicate_ack \
		HANDOFF_CHECKED=$(HANDOFF_DUPLICATE_ACK) \
		RESET_RTL="$(DUPLICATE_ACK_BANK_RTL) $(DUPLICATE_ACK_TOP_RTL) $(PLL_MODEL) $(SRAM_MODEL) $(CHECKS_DUPLICATE_ACK)/cells/kit_R.v" \
		checks CHECK_NAMES="$(CHECK_NAMES) $(CHECK_OUTLINE_NAMES) clock-slew" || status=1; \
	$(MAKE) --no-print-directory checks-spares CHECKS=$(CHECKS_DUPLICATE_ACK) CHECK_BANK=$(DUPLICATE_ACK_BANK) \
		CHECK_TOP=$(DUPLICATE_ACK_TOP) CHECK_SPARE_REGIONS=1 || status=1; \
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

# clock-path slew
# Both levels are read flat in each mode at each corner, and every pin of every clock tree is held to
# its own Liberty limit. The check runs on release 1.2 and its trial only, by name.
check-clock-slew:
	@status=0; \
	$(call flat_check,checks/clock_slew.tcl,func,ss,clock_slew_func_ss) || status=1; \
	$(call flat_check,checks/clock_slew.tcl,func,tt,clock_slew_func_tt) || status=1; \
	$(call flat_check,checks/clock_slew.tcl,func,ff,clock_slew_func_ff) || status=1; \
	$(call flat_check,checks/clock_slew.tcl,shift,ss,clock_slew_shift_ss) || status=1; \
	$(call flat_check,checks/clock_slew.tcl,shift,tt,clock_slew_shift_tt) || status=1; \
	$(call flat_check,checks/clock_slew.tcl,shift,ff,clock_slew_shift_ff) || status=1; \
	test $$status -eq 0

# failing cases of the clock-path slew
# The cases run on the 1.2 layouts unless CHECK_BANK and CHECK_TOP name others.
CLOCK_SLEW_CASES := clock_slew_limit clock_slew_sram_default clock_slew_virtual_clock clock_slew_unannotated

.PHONY: check-clock-slew check-clock-slew-fails $(addprefix case-,$(CLOCK_SLEW_CASES)) case-clock_slew_cut_top

check-clock-slew-fails: CHECK_BANK = $(FULL_BANK)
check-clock-slew-fails: CHECK_TOP = $(FULL_TOP)
check-clock-slew-fails:
	@mkdir -p $(CHECKS)/cases
	@failed=0; \
	for case in $(CLOCK_SLEW_CASES); do \
		log=$(CHECKS)/cases/$$case.log; \
		expect="$$(cat tests/cases/$$case/expect 2> /dev/null)"; \
		if [ -z "$$expect" ]; then \
			echo "$$case: no expected finding"; failed=$$((failed + 1)); \
		elif $(CHECK_MAKE) case-$$case CHECK_BANK=$(CHECK_BANK) CHECK_TOP=$(CHECK_TOP) > $$log 2>&1; then \
			echo "$$case: the check passed a bad input"; failed=$$((failed + 1)); \
		elif grep -qF "$$expect" $$log; then \
			echo "$$case: failed as expected"; \
		else \
			echo "$$case: no finding '$$expect' (see $$log)"; failed=$$((failed + 1)); \
		fi; \
	done; \
	test $$failed -eq 0

case-clock_slew_limit: CHECK_EXTRA_SDC = tests/cases/clock_slew_limit/extra.sdc
case-clock_slew_limit:
	@$(call flat_check,checks/clock_slew.tcl,func,ss,case_clock_slew_limit)

case-clock_slew_virtual_clock: CHECK_EXTRA_SDC = tests/cases/clock_slew_virtual_clock/extra.sdc
case-clock_slew_virtual_clock:
	@$(call flat_check,checks/clock_slew.tcl,func,ss,case_clock_slew_virtual_clock)

# The SRAM library is read from a copy with the lower default.
CLOCK_SLEW_SRAM_LIB = $(CHECKS)/cases/clock_slew_sram_default.lib

case-clock_slew_sram_default: export MACRO_LIBS = $(CLOCK_SLEW_SRAM_LIB)
case-clock_slew_sram_default:
	@mkdir -p $(CHECKS)/cases
	@sed -f tests/cases/clock_slew_sram_default/change.sed $(LIB_DIR)/fakeregfile_128x64.lib > $(CLOCK_SLEW_SRAM_LIB)
	@! cmp -s $(LIB_DIR)/fakeregfile_128x64.lib $(CLOCK_SLEW_SRAM_LIB) \
		|| { echo "CHECK FAILED: the case changed nothing in $(LIB_DIR)/fakeregfile_128x64.lib"; false; }
	@$(call flat_check,checks/clock_slew.tcl,func,ss,case_clock_slew_sram_default)

# The top's folder for the case holds its netlist and the cut SPEF.
CLOCK_SLEW_CUT_TOP = $(CHECKS)/cases/clock_slew_unannotated

case-clock_slew_unannotated:
	@mkdir -p $(CLOCK_SLEW_CUT_TOP)
	@$(call need,$(CHECK_TOP)/6_final.logic.v $(CHECK_TOP)/6_final.spef)
	@ln -sf $(abspath $(CHECK_TOP)/6_final.logic.v) $(CLOCK_SLEW_CUT_TOP)/6_final.logic.v
	@awk -v net=apb_pclk -f tests/cases/clock_slew_unannotated/cut.awk $(CHECK_TOP)/6_final.spef \
		> $(CLOCK_SLEW_CUT_TOP)/6_final.spef \
		|| { echo "CHECK FAILED: the case found no apb_pclk net in $(CHECK_TOP)/6_final.spef"; false; }
	@$(CHECK_MAKE) case-clock_slew_cut_top CHECK_TOP=$(CLOCK_SLEW_CUT_TOP)

case-clock_slew_cut_top:
	@$(call flat_check,checks/clock_slew.tcl,func,ss,case_clock_slew_unannotated)
