.PHONY: checks-1.4

# the own checks of release 1.4
# The merged 1.4 layouts are checked against the targets of release 1.2, whose outlines, floorplans and
# pins they keep: the top's 1.4 limits, the 1.2 pin tables (which 1.3 keeps too) and the 1.4 sources in the
# reset bench. The bank's outline was fixed at the 1.0 freeze, so the start utilization judges the 1.0
# synthesis in the 1.2 core and prints the start of the 1.4 synthesis beside it, as for 1.2 and 1.3.
# handoff-sdc times the 1.4 hand-off. The spare checks follow with the region rule and no used spares.
CHECKS_LOW_POWER = $(CHECKS)/low_power

low_power_checks = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) CHECKS=$(CHECKS_LOW_POWER) \
	CHECK_BANK=$(LOW_POWER_BANK) CHECK_TOP=$(LOW_POWER_TOP) \
	SIGNOFF_BANK=build/signoff/rob_bank_low_power SIGNOFF_TOP=build/signoff/rob_top_low_power HANDOFF_CHECKED=$(HANDOFF_LOW_POWER) \
	CHECK_TOP_LIMITS=signoff/rob_top_low_power.limits.toml CHECK_START_UTILIZATION=56 \
	BANK_SYNTH=$(FULL_FREEZE_SYNTH) CHECK_OWN_SYNTH=$(LOW_POWER_BANK)/synth/rob_bank.v CHECK_PIN_TABLES=doc/pins/full \
	RESET_RTL="$(LOW_POWER_BANK_RTL) $(LOW_POWER_TOP_RTL) $(PLL_MODEL) $(SRAM_MODEL) $(CHECKS_LOW_POWER)/cells/kit_R.v"

checks-1.4: low-power-source
	@status=0; \
	$(low_power_checks) checks CHECK_NAMES="$(CHECK_NAMES) $(CHECK_OUTLINE_NAMES) clock-slew" \
		|| status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks-spares CHECKS=$(CHECKS_LOW_POWER) \
		CHECK_BANK=$(LOW_POWER_BANK) CHECK_TOP=$(LOW_POWER_TOP) CHECK_SPARE_REGIONS=1 || status=1; \
	test $$status -eq 0

# sign-off's function checks of both 1.4 levels on their RTL, each in a folder of its own
.PHONY: low-power-signoff-function-bank low-power-signoff-function-top
LOW_POWER_SIGNOFF_RTL := build/signoff_rtl

low-power-signoff-function-bank: low-power-source
	signoff run signoff/rob_bank_low_power.toml --only lock,design,bench,coverage,mutants \
		--out $(LOW_POWER_SIGNOFF_RTL)/rob_bank_low_power

low-power-signoff-function-top: low-power-source
	signoff run signoff/rob_top_low_power.toml --only lock,design,bench,coverage,mutants \
		--out $(LOW_POWER_SIGNOFF_RTL)/rob_top_low_power

# the directed bench of release 1.3 with the 1.4 ID patch, on the 1.4 RTL, its synthesis and its final
# netlists; it passes as duplicate_ack_run requires
.PHONY: low-power-directed-bench low-power-directed-bench-synth low-power-directed-bench-netlist
LOW_POWER_DIRECTED := $(LOW_POWER)/directed

low_power_directed_run = { log=$(LOW_POWER_DIRECTED)/$(1)/run.log; mkdir -p $(LOW_POWER_DIRECTED)/$(1); rm -f $$log; \
	if $(call need,$(2) $(LOW_POWER_SRC)/checks/duplicate_ack_tb.sv); then \
		printf '%s\n' $(2) $(LOW_POWER_SRC)/checks/duplicate_ack_tb.sv > $(LOW_POWER_DIRECTED)/$(1)/files.f; \
		timeout $(DUPLICATE_ACK_TIMEOUT) $(call simulate_check,$(LOW_POWER_DIRECTED)/$(1)/files.f,duplicate_ack_tb,,+level=$(1),$$log); \
		status=$$?; \
		grep -E '^(PASS|FAIL|CHECK)' $$log; \
		grep -q '^CHECK' $$log || echo "CHECK FAILED: no result in $$log (exit $$status)"; \
	else \
		status=1; \
	fi; \
	passed=0; for case in $(DUPLICATE_ACK_CASES); do grep -qs "^PASS case $$case (" $$log && passed=$$((passed + 1)); done; \
	[ $$status -eq 0 ] && [ $$(grep -cs '^CHECK PASSED' $$log) -eq 1 ] && ! grep -qs '^FAIL' $$log \
		&& [ $$passed -eq $(words $(DUPLICATE_ACK_CASES)) ]; }

low-power-directed-bench: $(CHECKS)/cells/kit_R.v low-power-source
	@$(call low_power_directed_run,rtl_1.4,$(CHECKS)/cells/kit_R.v $(DUPLICATE_ACK_MODELS) \
		$(call duplicate_ack_rtl,$(LOW_POWER_SRC)))

low-power-directed-bench-synth: $(CELL_MODELS) low-power-source
	@$(call low_power_directed_run,synth_1.4,$(CELL_MODELS) $(DUPLICATE_ACK_MODELS) \
		$(LOW_POWER_BANK)/synth/rob_bank.v $(LOW_POWER_TOP)/synth/rob_top.v)

low-power-directed-bench-netlist: $(CELL_MODELS) low-power-source
	@$(call low_power_directed_run,final_1.4,$(CELL_MODELS) $(DUPLICATE_ACK_MODELS) \
		$(LOW_POWER_BANK)/6_final.logic.v $(LOW_POWER_TOP)/6_final.logic.v)
