.PHONY: checks-spares checks-spares-good checks-spares-fails checks-2.1 checks-metal-trial

# the own checks of the spare islands (release 2.1)
# Each part is checked on each level's final DEF. The layouts are those of build/spares unless
# CHECK_BANK or CHECK_TOP is given. A used list, one spare a line, is given by the metal-only ECO
# stage in CHECK_SPARES_USED_rob_bank and CHECK_SPARES_USED_rob_top. With CHECK_SPARE_REGIONS=1 the
# region part takes the place of mix, and an island away from the top's spine and lane fences holds the
# channel mix.
CHECK_SPARE_REGIONS ?=
SPARE_PARTS = distance $(if $(filter 1,$(CHECK_SPARE_REGIONS)),region,mix) ties flops
CHECKS_SPARES = $(CHECKS)/spares
spares_build = $(if $(filter command line environment,$(origin $(1))),$($(1)),$(2))
SPARES_CHECKED_BANK := $(call spares_build,CHECK_BANK,build/spares/rob_bank)
SPARES_CHECKED_TOP := $(call spares_build,CHECK_TOP,build/spares/rob_top)
SPARES_LEFS_rob_top = views/pll/rob_pll.lef $(SPARES_CHECKED_BANK)/final/rob_bank.lef
CHECK_SPARES_USED_rob_bank ?=
CHECK_SPARES_USED_rob_top ?=

# The core clock of the top starts at the PLL's output, which passes the reference clock in bypass.
CHECK_CLOCK_ROOTS_rob_bank ?= core_clk
CHECK_CLOCK_ROOTS_rob_top ?= u_pll/CLKOUT

# $(call spare_check,LEVEL,PART,DEF,LEFS,USED,ROOTS,LOG)
spare_check = ( mkdir -p $(dir $(7)) && $(call need,$(3) $(4) $(5)) && \
	export CHECK_LEVEL=$(1) CHECK_PART=$(2) CHECK_DEF=$(3) CHECK_LEFS="$(4)" CHECK_SPARES_USED="$(5)" \
		CHECK_CLOCK_ROOTS="$(6)" && \
	$(call checked,$(call check_session,checks/spares.tcl,$(7)),$(7)) )

# $(call level_spares,LEVEL,DEF,PART) checks one part on a level's final DEF.
level_spares = $(call spare_check,$(1),$(3),$(2)/6_final.def,$(SPARES_LEFS_$(1)),$(CHECK_SPARES_USED_$(1)),$(CHECK_CLOCK_ROOTS_$(1)),$(CHECKS_SPARES)/logs/$(1)_$(3).log)

check-spares-rob_bank-%:
	@$(call level_spares,rob_bank,$(SPARES_CHECKED_BANK),$*)

check-spares-rob_top-%:
	@$(call level_spares,rob_top,$(SPARES_CHECKED_TOP),$*)

# one line for each part and level
checks-spares:
	@mkdir -p $(CHECKS_SPARES)/logs
	@failed=0; \
	for level in rob_bank rob_top; do \
		for part in $(SPARE_PARTS); do \
			log=$(CHECKS_SPARES)/logs/check-spares-$$level-$$part.out; \
			$(CHECK_MAKE) check-spares-$$level-$$part > $$log 2>&1; status=$$?; \
			if [ $$status -eq 0 ] && grep -q '^CHECK PASSED' $$log && ! grep -q '^CHECK FAILED' $$log; then \
				echo "PASS spares $$part: $$(sed -n 's/^CHECK PASSED: //p' $$log)"; \
			else \
				failed=$$((failed + 1)); \
				reason=$$(sed -n 's/^CHECK FAILED: //p' $$log | paste -sd '|' - | sed 's/|/; /g'); \
				echo "FAIL spares $$part: $${reason:-$$(tail -1 $$log)} (see $$log)"; \
			fi; \
		done; \
	done; \
	echo "$$failed of $$((2 * $(words $(SPARE_PARTS)))) spare checks failed"; \
	test $$failed -eq 0

# hand-written cases
# spares_good passes every part, and the region part too, which finds every island of a bank in the
# bank's logic. spares_regions_good is a top of four banks with a spine, lane fences, two islands of
# the full mix (one in the spine, one in a channel within reach of a lane fence) and two of the
# channel mix, and passes the region part. Every other case is one of the good layouts with one
# change made by its change.sed, or with its own used list or an extra LEF, and must fail the part that
# its name gives (spares_PART_...) with the finding in its expect file. The cases of the region part
# start from spares_regions_good, and the others from spares_good.
SPARES_GOOD := tests/cases/spares_good
SPARES_REGIONS_GOOD := tests/cases/spares_regions_good
SPARES_CASE_LOG = $(CHECKS_SPARES)/logs/case_spares_$*.log
SPARES_GOOD_LOG = $(CHECKS_SPARES)/logs/spares_good_$$part.log
SPARES_CASES = $(filter-out spares_good spares_regions_good,$(notdir $(wildcard tests/cases/spares_*)))

checks-spares-good:
	@status=0; \
	for part in distance mix ties flops region; do \
		$(call spare_check,rob_bank,$$part,$(SPARES_GOOD)/layout.def,,$(SPARES_GOOD)/used.txt,core_clk,$(SPARES_GOOD_LOG)) \
			|| status=1; \
	done; \
	$(call spare_check,rob_top,region,$(SPARES_REGIONS_GOOD)/layout.def,$(SPARES_REGIONS_GOOD)/rob_bank.lef,,,$(CHECKS_SPARES)/logs/spares_regions_good_region.log) \
		|| status=1; \
	test $$status -eq 0

spares_case_part = $(word 2,$(subst _, ,spares_$(1)))
spares_case_base = $(if $(filter region,$(call spares_case_part,$(1))),$(SPARES_REGIONS_GOOD),$(SPARES_GOOD))

case-spares_%:
	@folder=tests/cases/spares_$*; layout=$(CHECKS_SPARES)/cases/spares_$*.def; base=$(call spares_case_base,$*); \
	mkdir -p $(CHECKS_SPARES)/cases; \
	{ test -f $$folder/change.sed || test -f $$folder/used.txt || ls $$folder/*.lef; } > /dev/null 2>&1 \
		|| { echo "CHECK FAILED: $$folder has no change.sed, used.txt or LEF"; exit 1; }; \
	if [ -f $$folder/change.sed ]; then \
		sed -f $$folder/change.sed $$base/layout.def > $$layout; \
		! cmp -s $$base/layout.def $$layout \
			|| { echo "CHECK FAILED: $$folder/change.sed changed nothing"; exit 1; }; \
	else \
		cp $$base/layout.def $$layout; \
	fi; \
	used=$$folder/used.txt; test -f $$used || used=$(SPARES_GOOD)/used.txt; \
	lefs="$$(ls $$base/*.lef $$folder/*.lef 2> /dev/null)"; \
	$(call spare_check,$(if $(filter region,$(call spares_case_part,$*)),rob_top,rob_bank),$(call spares_case_part,$*),$$layout,$$lefs,$$used,core_clk,$(SPARES_CASE_LOG))

checks-spares-fails:
	@mkdir -p $(CHECKS_SPARES)/cases
	@test -n "$(SPARES_CASES)" || { echo "no spares cases in tests/cases"; false; }
	@failed=0; \
	for case in $(SPARES_CASES); do \
		log=$(CHECKS_SPARES)/cases/$$case.out; \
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

# the own checks of release 2.1 and of its metal-only trial
# Release 2.1 is checked against the compact targets, with its pins against the 2.0 tables, and its
# reset bench reads the 2.1 sources. The trial is checked as a merged layout, the trial top around the
# trial banks, with its own sign-off runs. It has no hand-off of its own, so handoff-sdc is left out
# there. The spare checks read the lists of spares that the metal stage used.
CHECKS_SPARES_RELEASE = $(CHECKS)/spares_release
CHECKS_METAL = $(CHECKS)/metal_trial

release21_checks = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	CHECK_TOP_LIMITS=signoff/rob_top_compact.limits.toml CHECK_START_UTILIZATION=64.5 \
	CHECK_CHAIN_COUNT_rob_bank=16 CHECK_CHAIN_COUNT_rob_top=75 CHECK_PIN_TABLES=doc/pins/compact

checks-2.1: spares-source
	@$(release21_checks) CHECKS=$(CHECKS_SPARES_RELEASE) CHECK_BANK=$(SPARES_BANK) CHECK_TOP=$(SPARES_TOP) \
		SIGNOFF_BANK=build/signoff/rob_bank_spares SIGNOFF_TOP=build/signoff/rob_top_spares \
		HANDOFF_CHECKED=$(HANDOFF_SPARES) \
		RESET_RTL="$(ECO_BANK_RTL) $(SPARES_TOP_RTL) $(PLL_MODEL) $(SRAM_MODEL) $(CHECKS_SPARES_RELEASE)/cells/kit_R.v" \
		checks CHECK_NAMES="$(CHECK_NAMES) $(CHECK_OUTLINE_NAMES)"
	@$(MAKE) --no-print-directory checks-spares CHECK_BANK=$(SPARES_BANK) CHECK_TOP=$(SPARES_TOP)

checks-metal-trial: metal-source
	@$(release21_checks) CHECKS=$(CHECKS_METAL) CHECK_BANK=$(METAL_BANK) CHECK_TOP=$(METAL_TOP) \
		SIGNOFF_BANK=build/signoff/rob_bank_metal_trial SIGNOFF_TOP=build/signoff/rob_top_metal_trial \
		RESET_RTL="$(METAL_BANK_RTL) $(METAL_TOP_RTL) $(PLL_MODEL) $(SRAM_MODEL) $(CHECKS_METAL)/cells/kit_R.v" \
		checks CHECK_NAMES="$(filter-out handoff-sdc,$(CHECK_NAMES)) $(CHECK_OUTLINE_NAMES)"
	@$(MAKE) --no-print-directory checks-spares CHECKS=$(CHECKS_METAL) CHECK_BANK=$(METAL_BANK) CHECK_TOP=$(METAL_TOP) \
		CHECK_SPARES_USED_rob_bank=$(METAL_BANK)/reports/metal_used.txt \
		CHECK_SPARES_USED_rob_top=$(METAL_TOP)/reports/metal_used.txt
