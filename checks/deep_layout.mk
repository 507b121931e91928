.PHONY: checks-3.0 checks-fails-3.0 pin-tables-3.0 deep-directed-bench-synth deep-directed-bench-netlist \
	reset-bypass-3.0 reset-bypass-mutant-3.0 case-scan_shift_bank_split_bus case-liberty_scan_out_short \
	case-liberty_inputs_together

# pin tables of release 3.0
# The tables are written from the final layouts by the hand-off's own generator and must equal the
# committed ones in doc/pins/deep line by line.
DEEP_PINS := $(DEEP)/pins
DEEP_PIN_TABLES := doc/pins/deep
DEEP_PINS_PRODUCT := deep-window derivative

pin-tables-3.0:
	@$(call need,$(DEEP_TOP)/6_final.def $(DEEP_BANK)/6_final.def)
	@rm -rf $(DEEP_PINS) && mkdir -p $(DEEP_PINS)
	python3 flow/handoff/pins.py $(DEEP_TOP)/6_final.def rob_top $(DEEP_PINS) pin-tables-3.0 "$(DEEP_PINS_PRODUCT)"
	python3 flow/handoff/pins.py $(DEEP_BANK)/6_final.def rob_bank $(DEEP_PINS) pin-tables-3.0 "$(DEEP_PINS_PRODUCT)"
	@status=0; \
	names=$$(cd $(DEEP_PINS) && ls *.rst); \
	for name in $$(ls $(DEEP_PIN_TABLES) $(DEEP_PINS) 2> /dev/null | grep '\.rst$$' | sort -u); do \
		table=$(DEEP_PIN_TABLES)/$$name; built=$(DEEP_PINS)/$$name; \
		if [ ! -f $$table ]; then echo "$$table is missing"; status=1; \
		elif [ ! -f $$built ]; then echo "$$built was not written"; status=1; \
		elif cmp -s $$table $$built; then echo "$$name: equal to the layout"; \
		else echo "$$name: differs from the layout"; diff $$table $$built | head -5; status=1; fi; \
	done; \
	test -n "$$names" && test $$status -eq 0

# the own checks of release 3.0
# The merged 3.0 layouts are checked with their own sign-off runs, the bank's 20 chains and the top's 91,
# the top's limits of 3.0, the 3.0 pin tables, the 3.0 hand-off and the 3.0 sources in the reset bench.
# The bank's outline was set for its own first synthesis, so that netlist is judged at 56%. The spare checks
# follow with the region rule and no used spares, since no metal revision has been made.
CHECKS_DEEP = $(CHECKS)/deep

deep_checks = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) CHECKS=$(CHECKS_DEEP) \
	CHECK_BANK=$(DEEP_BANK) CHECK_TOP=$(DEEP_TOP) \
	SIGNOFF_BANK=build/signoff/rob_bank_deep SIGNOFF_TOP=build/signoff/rob_top_deep HANDOFF_CHECKED=$(HANDOFF_DEEP) \
	CHECK_TOP_LIMITS=signoff/rob_top_deep.limits.toml CHECK_START_UTILIZATION=56 BANK_SYNTH=$(DEEP_BANK)/synth/rob_bank.v \
	CHECK_CHAIN_COUNT_rob_bank=20 CHECK_CHAIN_COUNT_rob_top=91 CHECK_PIN_TABLES=$(DEEP_PIN_TABLES) \
	RESET_RTL="$(DEEP_BANK_RTL) $(DEEP_TOP_RTL) $(PLL_MODEL) $(SRAM_MODEL) $(CHECKS_DEEP)/cells/kit_R.v"

checks-3.0: deep-source
	@status=0; \
	$(deep_checks) checks CHECK_NAMES="$(CHECK_NAMES) $(CHECK_OUTLINE_NAMES) clock-slew" || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks-spares CHECKS=$(CHECKS_DEEP) \
		CHECK_BANK=$(DEEP_BANK) CHECK_TOP=$(DEEP_TOP) CHECK_SPARE_REGIONS=1 || status=1; \
	test $$status -eq 0

# the directed bench of release 1.3 with the 3.0 patch, on the 3.0 netlists of both levels
# The final netlists are taken without fill, tap and decap cells, as for 1.3.
deep-directed-bench-synth: $(CELL_MODELS) deep-source
	@$(call deep_directed_run,synth_3.0,$(CELL_MODELS) $(DUPLICATE_ACK_MODELS) \
		$(DEEP_BANK)/synth/rob_bank.v $(DEEP_TOP)/synth/rob_top.v)

deep-directed-bench-netlist: $(CELL_MODELS) deep-source
	@$(call deep_directed_run,final_3.0,$(CELL_MODELS) $(DUPLICATE_ACK_MODELS) \
		$(DEEP_BANK)/6_final.logic.v $(DEEP_TOP)/6_final.logic.v)

# failing cases with the 3.0 targets
# The cases of make checks-fails and the outline cases run on the 3.0 layouts where a case changes a layout
# of the build, and on their own inputs otherwise. The hand-off cases change the standalone constraints of
# the 3.0 hand-off. The cases of the scan port count follow.
DEEP_SCAN_PORT_CASES := scan_shift_bank_split_bus liberty_scan_out_short scan_shift_top_split_bus liberty_scan_in_missing

DEEP_VIEW_CASES := liberty_inputs_together

checks-fails-3.0: deep-source
	@$(deep_checks) checks-fails \
		CHECK_CASES="$(CHECK_CASES) $(CHECK_OUTLINE_CASES) $(DEEP_SCAN_PORT_CASES) $(DEEP_VIEW_CASES)"

# The bank case copies the bank's final netlist with its scan_in bus split into single-bit ports, and its
# chain list, into a bank folder of its own, and runs scan-shift-bank on that folder with logs of its own.
SPLIT_BUS_CASE = $(CHECKS)/cases/scan_shift_bank_split_bus

case-scan_shift_bank_split_bus:
	@$(call need,$(CHECK_BANK)/6_final.logic.v $(CHECK_BANK)/reports/scan_chains.txt)
	@rm -rf $(SPLIT_BUS_CASE) && mkdir -p $(SPLIT_BUS_CASE)/bank/reports
	@awk -f tests/cases/scan_shift_bank_split_bus/split.awk $(CHECK_BANK)/6_final.logic.v $(CHECK_BANK)/6_final.logic.v \
		> $(SPLIT_BUS_CASE)/bank/6_final.logic.v
	@cp $(CHECK_BANK)/reports/scan_chains.txt $(SPLIT_BUS_CASE)/bank/reports/
	@$(CHECK_MAKE) check-scan-shift-bank CHECK_BANK=$(SPLIT_BUS_CASE)/bank CHECKS=$(SPLIT_BUS_CASE)/checks

# The Liberty case leaves the last scan_out port out of the top's SS view, so that the view has one
# scan_out port fewer than scan_in ports.
case-liberty_scan_out_short:
	@mkdir -p $(CHECKS)/logs $(CHECKS)/cases
	@$(call liberty_views,ss)
	@awk -f tests/cases/liberty_scan_out_short/short.awk $(CHECK_HANDOFF)/rob_top/rob_top_ss.lib \
		> $(CHECKS)/cases/liberty_scan_out_short.lib
	@$(call liberty_true,ss,$(CHECKS)/cases/liberty_scan_out_short.lib,case_liberty_scan_out_short)

# The view case writes the bank's views and the top's SS view into a hand-off folder of its own, with the
# timer's defaults of the case's timer.tcl in place of the project's timer settings, so that the inputs of
# a gate that carry one signal switch together in the view sessions. On the 3.0 layouts the hold arc from
# apb_penable then lies 6 ps above flat timing at SS.
INPUTS_TOGETHER_CASE = $(CHECKS)/cases/liberty_inputs_together

case-liberty_inputs_together:
	@mkdir -p $(CHECKS)/logs $(CHECKS)/cases
	@rm -rf $(INPUTS_TOGETHER_CASE)
	@$(CHECK_MAKE) $(INPUTS_TOGETHER_CASE)/rob_top/rob_top_ss.lib HANDOFF=$(INPUTS_TOGETHER_CASE) \
		HANDOFF_TOP=$(CHECK_TOP) HANDOFF_BANK=$(CHECK_BANK) VIEW_TIMER_SETTINGS=tests/cases/liberty_inputs_together/timer.tcl \
		> $(CHECKS)/logs/liberty_inputs_together_views.out 2>&1 \
		|| { tail -5 $(CHECKS)/logs/liberty_inputs_together_views.out; echo "CHECK FAILED: the case's Liberty was not written"; false; }
	@$(call liberty_true,ss,$(INPUTS_TOGETHER_CASE)/rob_top/rob_top_ss.lib,case_liberty_inputs_together)

# core reset synchronizer bench on the 3.0 sources
# The bench's 75-bit scan ports meet the 91-bit ports of the 3.0 top. It drives no scan, so the simulator
# takes the widths as they are.
reset-bypass-3.0: $(CHECKS)/cells/kit_R.v deep-source
	@$(call reset_bypass,3.0,$(DEEP_SRC),rtl/lib/rob_revision_bit.v)

reset-bypass-mutant-3.0: $(CHECKS)/cells/kit_R.v deep-source
	@$(call reset_bypass_mutant,mutant_3.0,$(DEEP_SRC),rtl/lib/rob_revision_bit.v,tests/cases/reset_bypass_mutant)

# cases of the scan port count on the top's netlist and view
.PHONY: case-scan_shift_top_split_bus case-liberty_scan_in_missing

# The top case applies the bank case's edit to the top's final netlist, so that the top's scan_in bus
# becomes single-bit ports, and runs scan-shift-top on a top folder of its own with the bank as built.
TOP_SPLIT_BUS_CASE = $(CHECKS)/cases/scan_shift_top_split_bus

case-scan_shift_top_split_bus:
	@$(call need,$(CHECK_TOP)/6_final.logic.v $(CHECK_TOP)/reports/scan_chains.txt)
	@rm -rf $(TOP_SPLIT_BUS_CASE) && mkdir -p $(TOP_SPLIT_BUS_CASE)/top/reports
	@awk -f tests/cases/scan_shift_bank_split_bus/split.awk $(CHECK_TOP)/6_final.logic.v $(CHECK_TOP)/6_final.logic.v \
		> $(TOP_SPLIT_BUS_CASE)/top/6_final.logic.v
	@cp $(CHECK_TOP)/reports/scan_chains.txt $(TOP_SPLIT_BUS_CASE)/top/reports/
	@$(CHECK_MAKE) check-scan-shift-top CHECK_TOP=$(TOP_SPLIT_BUS_CASE)/top CHECKS=$(TOP_SPLIT_BUS_CASE)/checks

# The Liberty case leaves the scan_in bus and its type out of the top's SS view, so that the view has
# scan_out ports and no scan_in port.
case-liberty_scan_in_missing:
	@mkdir -p $(CHECKS)/logs $(CHECKS)/cases
	@$(call liberty_views,ss)
	@awk -f tests/cases/liberty_scan_in_missing/drop.awk $(CHECK_HANDOFF)/rob_top/rob_top_ss.lib \
		> $(CHECKS)/cases/liberty_scan_in_missing.lib
	@$(call liberty_true,ss,$(CHECKS)/cases/liberty_scan_in_missing.lib,case_liberty_scan_in_missing)
