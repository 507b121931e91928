.PHONY: checks-compact checks-fails-compact case-utilization_start_56 case-scan_chain_count_one

# the own checks on the compact derivative (release 2.0)
# The layouts, sign-off runs and hand-off of the derivative are checked against its own targets: the
# bank starts at 64.5% within one point, the bank has 16 chains and the top 75, the top's share of
# the static drop is read from the compact top's limits, and the reset bench's RTL level runs on the
# 1.1 sources that the derivative is built from. The hand-off is the derivative's own, and the outline
# checks join the list.
CHECKS_COMPACT = $(CHECKS)/compact
COMPACT_CASES := utilization_start_56 scan_chain_count_one

compact_checks = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) CHECKS=$(CHECKS_COMPACT) \
	CHECK_BANK=$(COMPACT_BANK) CHECK_TOP=$(COMPACT_TOP) \
	SIGNOFF_BANK=build/signoff/rob_bank_compact SIGNOFF_TOP=build/signoff/rob_top_compact \
	HANDOFF_CHECKED=$(HANDOFF_COMPACT) CHECK_TOP_LIMITS=signoff/rob_top_compact.limits.toml \
	CHECK_START_UTILIZATION=64.5 CHECK_CHAIN_COUNT_rob_bank=16 CHECK_CHAIN_COUNT_rob_top=75 \
	RESET_RTL="$(ECO_BANK_RTL) $(ECO_TOP_RTL) $(PLL_MODEL) $(SRAM_MODEL) $(CHECKS_COMPACT)/cells/kit_R.v"

checks-compact:
	@$(compact_checks) checks CHECK_NAMES="$(CHECK_NAMES) $(CHECK_OUTLINE_NAMES)"

# The case with a low start is replaced by one at 56%, which the 1.0 target passes and this one must not.
checks-fails-compact:
	@$(compact_checks) checks-fails \
		CHECK_CASES="$(filter-out utilization_low_start,$(CHECK_CASES)) $(CHECK_OUTLINE_CASES) $(COMPACT_CASES)"

case-utilization_start_56: LEVEL_DEF_rob_bank = tests/cases/utilization_start_56/layout.def
case-utilization_start_56: BANK_SYNTH = tests/cases/utilization_start_56/synth.v
case-utilization_start_56:
	@$(call layout_target,rob_bank,utilization,case_utilization_start_56)

case-scan_chain_count_one: LEVEL_DEF_rob_bank = tests/cases/scan_chain_count_one/layout.def
case-scan_chain_count_one: CHAIN_LIST_rob_bank = tests/cases/scan_chain_count_one/chains.txt
case-scan_chain_count_one:
	@$(call layout_target,rob_bank,chains,case_scan_chain_count_one)
