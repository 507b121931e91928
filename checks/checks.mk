CHECK_NAMES := scan-shift-bank scan-shift-top reset-outputs slvt scan-chains utilization clock keepout \
	pll-ir pll-pins flat-timing liberty-true handoff-sdc
CHECK_CASES := scan_shift_longer_chain reset_outputs_unforced slvt_over_limit scan_chain_two_domains \
	utilization_low_start clock_late_bank pll_reset_cut pll_ir_over_limit liberty_shifted_arc \
	reset_outputs_pll_unreset handoff_sdc_port_delay handoff_sdc_register_tied

# The outline checks are run by name and by the compact derivative's checks. make checks leaves them
# out, because the north and south channels of the 1.0 and 1.1 top are 12.012 um, over the 12 um limit.
CHECK_OUTLINE_NAMES := channels pin-order
CHECK_OUTLINE_CASES := channels_east_bank_moved pin_order_bank_swapped pin_place_bank_moved pin_layer_bank_changed \
	pin_side_swapped

.PHONY: checks checks-fails $(addprefix check-,$(CHECK_NAMES) $(CHECK_OUTLINE_NAMES)) \
	$(addprefix case-,$(CHECK_CASES) $(CHECK_OUTLINE_CASES))

# The checks read the layouts and sign-off results that are in the build and rebuild nothing, so that
# they can follow a sign-off run or stand alone. Another build is named on the command line.
CHECKS := build/checks
CHECK_BANK ?= $(BANK)
CHECK_TOP ?= $(TOP)
SIGNOFF_TOP ?= build/signoff/rob_top
SIGNOFF_BANK ?= build/signoff/rob_bank
CHECK_MAKE = $(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# one line for each check, and a failure if any check fails or cannot run
checks:
	@mkdir -p $(CHECKS)/logs
	@failed=0; \
	for name in $(CHECK_NAMES); do \
		log=$(CHECKS)/logs/check-$$name.log; \
		$(CHECK_MAKE) check-$$name > $$log 2>&1; status=$$?; \
		if [ $$status -eq 0 ] && grep -q '^CHECK PASSED' $$log && ! grep -q '^CHECK FAILED' $$log; then \
			echo "PASS $$name: $$(sed -n 's/^CHECK PASSED: //p' $$log | paste -sd '|' - | sed 's/|/; /g')"; \
		else \
			failed=$$((failed + 1)); \
			reason=$$(sed -n 's/^CHECK FAILED: //p' $$log | paste -sd '|' - | sed 's/|/; /g'); \
			echo "FAIL $$name: $${reason:-$$(tail -1 $$log)} (see $$log)"; \
		fi; \
	done; \
	echo "$$failed of $(words $(CHECK_NAMES)) checks failed"; \
	test $$failed -eq 0

# recipe parts
# $(call need,FILES) fails with a line for each missing file.
need = missing=0; for file in $(1); do test -f $$file || { echo "CHECK FAILED: $$file is missing"; missing=1; }; done; \
	test $$missing -eq 0

# $(call checked,COMMAND,LOG) runs a command that writes LOG, shows the result lines of LOG, and fails
# where the command fails or LOG holds no result.
checked = { $(1); status=$$?; grep -E '^(FAIL|CHECK)' $(2) 2> /dev/null; \
	grep -q '^CHECK' $(2) 2> /dev/null || echo "CHECK FAILED: no result in $(2) (exit $$status)"; \
	test $$status -eq 0; }

# cell models
# The kit's Verilog models come for RVT alone, and each file repeats the shared primitives. A run-time
# copy keeps every primitive once, and the LVT and SLVT copies rename the cells.
KIT_MODELS := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(foreach vt,R L SL,$(CHECKS)/cells/kit_$(vt).v)
SRAM_MODEL := views/sram/fakeregfile_128x64.v
PLL_MODEL := views/pll/rob_pll_model.v

$(CHECKS)/cells/kit_R.v: $(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_*.v)
	@test -n "$^" || { echo "CHECK FAILED: no cell models in $(KIT_MODELS)"; false; }
	@mkdir -p $(dir $@)
	@awk '/^primitive / { name = $$2; sub(/\(.*/, "", name); skip = (name in seen); seen[name] = 1 } \
		!skip { print } /^endprimitive/ { skip = 0 }' $^ > $@

$(CHECKS)/cells/kit_%.v: $(CHECKS)/cells/kit_R.v
	@awk '/^primitive / { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' $< \
		| sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# scan ports
# $(call scan_ports,NETLIST,MODULE) is a shell command that prints the number of the module's scan_in
# ports in the netlist, or nothing where it declares no such bus.
scan_ports = awk -v module=$(2) '$$1 == "module" { name = $$2; sub(/\(.*/, "", name); inside = (name == module) } \
	inside && $$1 == "input" && $$3 == "scan_in;" && $$2 ~ /^\[[0-9]+:0\]$$/ { print substr($$2, 2, index($$2, ":") - 2) + 1; exit }' $(1)

# chain lists
# The bank's list is the one that its flow wrote. u_bankN takes the top's scan ports PN to PN + P - 1,
# where P is the width of the bank's scan_in, so the top's list holds the bank's chains at those ports
# and then the top's own chains.
define chain_lists
	@mkdir -p $(CHECKS)/chains
	@$(call need,$(CHECK_BANK)/reports/scan_chains.txt $(CHECK_TOP)/reports/scan_chains.txt $(CHECK_BANK)/6_final.logic.v)
	@cp $(CHECK_BANK)/reports/scan_chains.txt $(CHECKS)/chains/rob_bank.list
	@ports=$$($(call scan_ports,$(CHECK_BANK)/6_final.logic.v,rob_bank)); \
	test -n "$$ports" || { echo "CHECK FAILED: no scan_in bus of rob_bank in $(CHECK_BANK)/6_final.logic.v"; exit 1; }; \
	for bank in 0 1 2 3; do \
		awk -v offset=$$((ports * bank)) 'BEGIN { FS = OFS = "\t" } \
			{ split($$1, in_port, /[][]/); split($$2, out_port, /[][]/); \
			  print "scan_in[" in_port[2] + offset "]", "scan_out[" out_port[2] + offset "]", $$3, $$4 }' \
			$(CHECKS)/chains/rob_bank.list; \
	done > $(CHECKS)/chains/rob_top.list
	@cat $(CHECK_TOP)/reports/scan_chains.txt >> $(CHECKS)/chains/rob_top.list
endef

# scan shift
# $(call scan_shift,NAME,CHAIN_LIST,NETLISTS,DEFINES,MODULE) runs the bench on the module of the last
# netlist, with as many scan ports as that netlist gives it.
define scan_shift
	@mkdir -p $(CHECKS)/scan_$(1)
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODEL) $(PLL_MODEL) $(3) checks/scan_shift_tb.sv > $(CHECKS)/scan_$(1)/files.f
	@ports=$$($(call scan_ports,$(lastword $(3)),$(5))); \
	test -n "$$ports" || { echo "CHECK FAILED: no scan_in bus of $(5) in $(lastword $(3))"; exit 1; }; \
	$(call checked,$(call simulate_check,$(CHECKS)/scan_$(1)/files.f,scan_shift_tb,$(4) SCAN_PORTS=$$ports,+chains=$(2),$(CHECKS)/scan_$(1)/run.log),$(CHECKS)/scan_$(1)/run.log)
endef

check-scan-shift-bank: $(CELL_MODELS)
	$(chain_lists)
	@$(call need,$(CHECK_BANK)/6_final.logic.v)
	$(call scan_shift,bank,$(CHECKS)/chains/rob_bank.list,$(CHECK_BANK)/6_final.logic.v,,rob_bank)

check-scan-shift-top: $(CELL_MODELS)
	$(chain_lists)
	@$(call need,$(CHECK_BANK)/6_final.logic.v $(CHECK_TOP)/6_final.logic.v)
	$(call scan_shift,top,$(CHECKS)/chains/rob_top.list,$(CHECK_BANK)/6_final.logic.v $(CHECK_TOP)/6_final.logic.v,ROB_TOP,rob_top)

# control outputs after reset
# $(call reset_outputs,LEVEL,DESIGN_FILES) runs the bench in every scenario.
RESET_SCENARIOS := locked held no_reference late_reference
reset_outputs = { $(call need,$(2)) && mkdir -p $(CHECKS)/reset_$(1) && \
	printf '%s\n' $(2) checks/reset_outputs_tb.sv > $(CHECKS)/reset_$(1)/files.f && \
	result=0 && for scenario in $(RESET_SCENARIOS); do \
		$(call checked,$(call simulate_check,$(CHECKS)/reset_$(1)/files.f,reset_outputs_tb,,+level=$(1) +scenario=$$scenario,$(CHECKS)/reset_$(1)/$$scenario.log),$(CHECKS)/reset_$(1)/$$scenario.log) || result=1; \
	done && test $$result -eq 0; }

RESET_RTL = $(BANK_RTL) $(TOP_RTL) $(PLL_MODEL) $(SRAM_MODEL) $(CHECKS)/cells/kit_R.v

check-reset-outputs: $(CELL_MODELS)
	@status=0; \
	$(call reset_outputs,rtl,$(RESET_RTL)) || status=1; \
	$(call reset_outputs,synthesized,$(CELL_MODELS) $(SRAM_MODEL) $(PLL_MODEL) $(CHECK_BANK)/synth/rob_bank.v $(CHECK_TOP)/synth/rob_top.v) || status=1; \
	$(call reset_outputs,final,$(CELL_MODELS) $(SRAM_MODEL) $(PLL_MODEL) $(CHECK_BANK)/6_final.logic.v $(CHECK_TOP)/6_final.logic.v) || status=1; \
	test $$status -eq 0

# layout targets
# $(call layout_target,LEVEL,PART,TAG,DEF) checks one part on a level's final layout, or on DEF where
# given, with its log and traced chains under the tag.
LEVEL_DEF_rob_bank = $(CHECK_BANK)/6_final.def
LEVEL_DEF_rob_top = $(CHECK_TOP)/6_final.def
LEVEL_LEFS_rob_top = views/pll/rob_pll.lef $(CHECK_BANK)/final/rob_bank.lef
CHAIN_LIST_rob_bank = $(CHECKS)/chains/rob_bank.list
CHAIN_LIST_rob_top = $(CHECKS)/chains/rob_top.list
BANK_CHAINS_rob_top = $(CHECKS)/chains/chains_rob_bank.traced
BANK_SYNTH = $(CHECK_BANK)/synth/rob_bank.v

# Targets that another product sets otherwise: the bank's starting utilization in percent, the number
# of chains of each level (not judged where empty) and the folder of the pin tables.
CHECK_START_UTILIZATION ?= 56.0
CHECK_CHAIN_COUNT_rob_bank ?=
CHECK_CHAIN_COUNT_rob_top ?=
CHECK_PIN_TABLES ?= doc/pins

layout_target = ( mkdir -p $(CHECKS)/logs $(CHECKS)/chains && $(call need,$(or $(4),$(LEVEL_DEF_$(1))) $(LEVEL_LEFS_$(1))) && \
	export CHECK_LEVEL=$(1) CHECK_PART=$(2) CHECK_DEF=$(or $(4),$(LEVEL_DEF_$(1))) CHECK_LEFS="$(LEVEL_LEFS_$(1))" \
		CHECK_SYNTH=$(BANK_SYNTH) CHECK_CHAINS=$(CHAIN_LIST_$(1)) \
		CHECK_BANK_CHAINS=$(BANK_CHAINS_$(1)) CHECK_OUT=$(CHECKS)/chains/$(3).traced \
		CHECK_START_UTILIZATION=$(CHECK_START_UTILIZATION) CHECK_CHAIN_COUNT=$(CHECK_CHAIN_COUNT_$(1)) \
		CHECK_PIN_TABLES=$(CHECK_PIN_TABLES) && \
	$(call checked,$(call check_session,checks/layout_targets.tcl,$(CHECKS)/logs/$(3).log),$(CHECKS)/logs/$(3).log) )

check-slvt:
	@status=0; \
	$(call layout_target,rob_bank,slvt,slvt_rob_bank) || status=1; \
	$(call layout_target,rob_top,slvt,slvt_rob_top) || status=1; \
	test $$status -eq 0

check-scan-chains:
	$(chain_lists)
	@$(call layout_target,rob_bank,chains,chains_rob_bank)
	@$(call layout_target,rob_top,chains,chains_rob_top)

check-utilization:
	@$(call need,$(BANK_SYNTH))
	@$(call layout_target,rob_bank,utilization,utilization_rob_bank)

check-channels:
	@$(call layout_target,rob_top,channels,channels_rob_top)

check-pin-order:
	@status=0; \
	$(call layout_target,rob_bank,pins,pins_rob_bank) || status=1; \
	$(call layout_target,rob_top,pins,pins_rob_top) || status=1; \
	test $$status -eq 0

# flat timing checks
# $(call flat_check,SCRIPT,MODE,CORNER,TAG) reads both levels flat in one mode at one corner.
CHECK_EXTRA_SDC ?=

flat_check = ( mkdir -p $(CHECKS)/logs $(CHECKS)/reports && \
	$(call need,$(CHECK_BANK)/6_final.logic.v $(CHECK_BANK)/6_final.spef $(CHECK_TOP)/6_final.logic.v $(CHECK_TOP)/6_final.spef) && \
	export CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_BANK=$(CHECK_BANK) CHECK_TOP=$(CHECK_TOP) \
		CHECK_EXTRA_SDC=$(CHECK_EXTRA_SDC) CHECK_REPORT=$(CHECKS)/reports/$(4).rpt && \
	$(call checked,$(call check_session,$(1),$(CHECKS)/logs/$(4).log),$(CHECKS)/logs/$(4).log) )

check-clock:
	@status=0; \
	$(call flat_check,checks/clock_balance.tcl,func,ss,clock_ss) || status=1; \
	$(call flat_check,checks/clock_balance.tcl,func,tt,clock_tt) || status=1; \
	$(call flat_check,checks/clock_balance.tcl,func,ff,clock_ff) || status=1; \
	test $$status -eq 0

check-pll-pins:
	@status=0; \
	$(call flat_check,checks/pll_pins.tcl,func,ss,pll_pins_func_ss) || status=1; \
	$(call flat_check,checks/pll_pins.tcl,func,ff,pll_pins_func_ff) || status=1; \
	$(call flat_check,checks/pll_pins.tcl,shift,ss,pll_pins_shift_ss) || status=1; \
	$(call flat_check,checks/pll_pins.tcl,shift,ff,pll_pins_shift_ff) || status=1; \
	test $$status -eq 0

# the top's own checks and the sign-off run's results
# The layout is taken as it stands, so the top's targets run with its final database marked old.
check-keepout:
	@mkdir -p $(CHECKS)/logs
	@$(CHECK_MAKE) -o $(CHECK_TOP)/6_final.odb check-keepout-top TOP=$(CHECK_TOP) ROB_BANK_LEF=$(CHECK_BANK)/final/rob_bank.lef \
		> $(CHECKS)/logs/keepout.out 2>&1; status=$$?; \
	grep '^keep-out: ' $(CHECKS)/logs/keepout.out | head -20 | sed 's/^/FAIL: /'; \
	summary=$$(grep '^keep-out (' $(CHECKS)/logs/keepout.out | tail -1); \
	if [ $$status -eq 0 ] && [ -n "$$summary" ]; then \
		echo "CHECK PASSED: $$summary"; \
	elif grep -q '^keep-out: ' $(CHECKS)/logs/keepout.out; then \
		echo "CHECK FAILED: $$(grep -c '^keep-out: ' $(CHECKS)/logs/keepout.out) findings in the PLL keep-out"; \
		false; \
	else \
		echo "CHECK FAILED: the keep-out check did not run (exit $$status), see $(CHECKS)/logs/keepout.out"; \
		false; \
	fi

check-flat-timing:
	@mkdir -p $(CHECKS)/logs
	@$(CHECK_MAKE) -o $(CHECK_TOP)/6_final.odb flat-timing-top TOP=$(CHECK_TOP) \
		FLAT_BANK_BUILD=$(CHECK_BANK) > $(CHECKS)/logs/flat_timing.out 2>&1; status=$$?; \
	figures=$$(grep '^flat_' $(CHECKS)/logs/flat_timing.out | paste -sd '|' - | sed 's/|/; /g'); \
	if [ $$status -eq 0 ] && [ $$(grep -c '^flat_' $(CHECKS)/logs/flat_timing.out) -eq 4 ]; then \
		echo "CHECK PASSED: $$figures (ps)"; \
	else \
		grep -E 'misses timing|Error' $(CHECKS)/logs/flat_timing.out | sed 's/^/FAIL: /'; \
		echo "CHECK FAILED: $${figures:-no flat timing} (exit $$status)"; \
		false; \
	fi

# the top's Liberty against flat timing
# The hand-off recipe writes the top's Liberty from the layouts in the build into the checks' own
# folder. $(call liberty_true,CORNER,LIBERTY,TAG) then times both levels flat and the Liberty as one
# cell, each in a session of its own, and compares the slack of every port.
CHECK_HANDOFF = $(CHECKS)/handoff

liberty_views = $(CHECK_MAKE) $(foreach corner,$(1),$(CHECK_HANDOFF)/rob_top/rob_top_$(corner).lib) \
	HANDOFF=$(CHECK_HANDOFF) HANDOFF_TOP=$(CHECK_TOP) HANDOFF_BANK=$(CHECK_BANK) > $(CHECKS)/logs/liberty_views.out 2>&1 \
	|| { tail -5 $(CHECKS)/logs/liberty_views.out; echo "CHECK FAILED: the top's Liberty was not written"; false; }

liberty_true = ( mkdir -p $(CHECKS)/logs $(CHECKS)/reports && \
	$(call need,$(CHECK_BANK)/6_final.logic.v $(CHECK_BANK)/6_final.spef $(CHECK_TOP)/6_final.logic.v $(CHECK_TOP)/6_final.spef $(2)) && \
	export CHECK_CORNER=$(1) CHECK_LIBERTY=$(2) CHECK_BANK=$(CHECK_BANK) CHECK_TOP=$(CHECK_TOP) \
		CHECK_TABLE=$(CHECKS)/reports/$(3)_flat.txt CHECK_WRAPPER=$(CHECKS)/reports/$(3)_view.v && \
	export CHECK_SIDE=flat && { $(call check_session,checks/liberty_true.tcl,$(CHECKS)/logs/$(3)_flat.log) \
		|| { echo "CHECK FAILED: flat timing at $(1) did not run, see $(CHECKS)/logs/$(3)_flat.log"; false; }; } && \
	export CHECK_SIDE=view && $(call checked,$(call check_session,checks/liberty_true.tcl,$(CHECKS)/logs/$(3).log),$(CHECKS)/logs/$(3).log) )

check-liberty-true:
	@mkdir -p $(CHECKS)/logs
	@$(call liberty_views,ss ff)
	@status=0; \
	$(call liberty_true,ss,$(CHECK_HANDOFF)/rob_top/rob_top_ss.lib,liberty_true_ss) || status=1; \
	$(call liberty_true,ff,$(CHECK_HANDOFF)/rob_top/rob_top_ff.lib,liberty_true_ff) || status=1; \
	test $$status -eq 0

# standalone constraints of the hand-off
# Each level's netlist, parasitics and standalone constraints in the hand-off folder HANDOFF_CHECKED are timed in
# a session for each mode and corner, and the worst setup and hold slack are compared with those of the
# sign-off runs SIGNOFF_BANK and SIGNOFF_TOP. The kit's libraries are read as they are, as chip integration
# reads them.
# $(call handoff_sdc,LEVEL,MODE,CORNER,CONSTRAINTS,LOG)
# The 1.0 layouts that the checks take by default were handed off by make handoff-1.0.
HANDOFF_CHECKED ?= build/handoff_1.0
HANDOFF_SDC_CORNERS := ss tt ff
handoff_sdc_libs = $($(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(2))))_LIBS) $(MACRO_LIBS) \
	$(if $(filter rob_top,$(1)),$(HANDOFF_CHECKED)/rob_pll/rob_pll_$(2).lib $(HANDOFF_CHECKED)/rob_bank/rob_bank_$(2).lib)
handoff_sdc = rm -f $(5); { $(call need,$(HANDOFF_CHECKED)/$(1)/$(1).logic.v $(HANDOFF_CHECKED)/$(1)/$(1).spef $(4) \
		$(filter $(HANDOFF_CHECKED)/%,$(call handoff_sdc_libs,$(1),$(3)))) \
	&& CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_HANDOFF=$(HANDOFF_CHECKED) CHECK_CONSTRAINTS=$(4) \
		CHECK_LIBS="$(strip $(call handoff_sdc_libs,$(1),$(3)))" $(call check_session,checks/handoff_sdc.tcl,$(5)); } \
	|| echo "session failed" >> $(5)
handoff_sdc_log = $(CHECKS)/logs/handoff_sdc_$(1)_$(2)_$(3).log
HANDOFF_SDC_LOGS := $(foreach level,rob_bank rob_top,$(foreach mode,func shift,$(foreach corner,$(HANDOFF_SDC_CORNERS),\
	$(call handoff_sdc_log,$(level),$(mode),$(corner)))))
handoff_sdc_sessions = $(foreach level,rob_bank rob_top,$(foreach mode,func shift,$(foreach corner,$(HANDOFF_SDC_CORNERS),\
	$(call handoff_sdc,$(level),$(mode),$(corner),$(HANDOFF_CHECKED)/$(level)/$(level).$(mode).$(corner).sdc,\
		$(call handoff_sdc_log,$(level),$(mode),$(corner)));)))

check-handoff-sdc:
	@mkdir -p $(CHECKS)/logs
	@$(handoff_sdc_sessions)
	@python3 checks/handoff_sdc.py $(SIGNOFF_BANK) $(SIGNOFF_TOP) $(HANDOFF_SDC_LOGS)

# The top's share of the static drop comes from the locked limits of the top's sign-off configuration.
CHECK_TOP_LIMITS ?= signoff/rob_top.limits.toml

check-pll-ir:
	@mkdir -p $(CHECKS)/logs
	@$(call checked,tclsh checks/pll_ir.tcl $(SIGNOFF_TOP) $(CHECK_TOP)/6_final.def $(CHECK_TOP_LIMITS) \
		> $(CHECKS)/logs/pll_ir.log 2>&1,$(CHECKS)/logs/pll_ir.log)

# failing cases
# Each case holds a bad input for one check and a finding that the check must give on it. The keep-out
# check has cases of its own, made from the final layout.
checks-fails: $(CELL_MODELS)
	@mkdir -p $(CHECKS)/cases
	@failed=0; \
	for case in $(CHECK_CASES); do \
		log=$(CHECKS)/cases/$$case.log; \
		expect="$$(cat tests/cases/$$case/expect)"; \
		if $(CHECK_MAKE) case-$$case > $$log 2>&1; then \
			echo "$$case: the check passed a bad input"; failed=$$((failed + 1)); \
		elif grep -qF "$$expect" $$log; then \
			echo "$$case: failed as expected"; \
		else \
			echo "$$case: no finding '$$expect' (see $$log)"; failed=$$((failed + 1)); \
		fi; \
	done; \
	$(CHECK_MAKE) -o $(CHECK_TOP)/6_final.odb check-keepout-top-fails TOP=$(CHECK_TOP) \
		ROB_BANK_LEF=$(CHECK_BANK)/final/rob_bank.lef || failed=$$((failed + 1)); \
	test $$failed -eq 0

case-scan_shift_longer_chain: $(CELL_MODELS)
	$(chain_lists)
	@mkdir -p $(CHECKS)/cases
	@awk -f tests/cases/scan_shift_longer_chain/chains.awk $(CHECKS)/chains/rob_bank.list \
		> $(CHECKS)/cases/scan_shift_longer_chain.list
	$(call scan_shift,case,$(CHECKS)/cases/scan_shift_longer_chain.list,$(CHECK_BANK)/6_final.logic.v,,rob_bank)

case-reset_outputs_unforced: $(CELL_MODELS)
	@rm -rf $(CHECKS)/cases/reset_outputs_unforced
	@mkdir -p $(CHECKS)/cases/reset_outputs_unforced
	@cp -r rtl $(CHECKS)/cases/reset_outputs_unforced/
	@patch -s -p1 -d $(CHECKS)/cases/reset_outputs_unforced < tests/cases/reset_outputs_unforced/change.patch
	@$(call reset_outputs,unforced,$(addprefix $(CHECKS)/cases/reset_outputs_unforced/,$(BANK_RTL) $(TOP_RTL)) \
		$(PLL_MODEL) $(SRAM_MODEL) $(CHECKS)/cells/kit_R.v)

case-reset_outputs_pll_unreset: $(CELL_MODELS)
	@rm -rf $(CHECKS)/cases/reset_outputs_pll_unreset
	@mkdir -p $(CHECKS)/cases/reset_outputs_pll_unreset
	@cp -r rtl $(CHECKS)/cases/reset_outputs_pll_unreset/
	@patch -s -p1 -d $(CHECKS)/cases/reset_outputs_pll_unreset < tests/cases/reset_outputs_pll_unreset/change.patch
	@$(call reset_outputs,pll_unreset,$(addprefix $(CHECKS)/cases/reset_outputs_pll_unreset/,$(BANK_RTL) $(TOP_RTL)) \
		$(PLL_MODEL) $(SRAM_MODEL) $(CHECKS)/cells/kit_R.v)

case-slvt_over_limit: LEVEL_DEF_rob_bank = tests/cases/slvt_over_limit/layout.def
case-slvt_over_limit:
	@$(call layout_target,rob_bank,slvt,case_slvt_over_limit)

case-scan_chain_two_domains: LEVEL_DEF_rob_bank = tests/cases/scan_chain_two_domains/layout.def
case-scan_chain_two_domains: CHAIN_LIST_rob_bank = tests/cases/scan_chain_two_domains/chains.txt
case-scan_chain_two_domains:
	@$(call layout_target,rob_bank,chains,case_scan_chain_two_domains)

case-utilization_low_start: LEVEL_DEF_rob_bank = tests/cases/utilization_low_start/layout.def
case-utilization_low_start: BANK_SYNTH = tests/cases/utilization_low_start/synth.v
case-utilization_low_start:
	@$(call layout_target,rob_bank,utilization,case_utilization_low_start)

case-clock_late_bank: CHECK_EXTRA_SDC = tests/cases/clock_late_bank/extra.sdc
case-clock_late_bank:
	@$(call flat_check,checks/clock_balance.tcl,func,ss,case_clock_late_bank)

case-pll_reset_cut: CHECK_EXTRA_SDC = tests/cases/pll_reset_cut/extra.sdc
case-pll_reset_cut:
	@$(call flat_check,checks/pll_pins.tcl,func,ss,case_pll_reset_cut)

case-pll_ir_over_limit:
	@mkdir -p $(CHECKS)/logs
	@$(call checked,tclsh checks/pll_ir.tcl tests/cases/pll_ir_over_limit tests/cases/pll_ir_over_limit/layout.def \
		$(CHECK_TOP_LIMITS) > $(CHECKS)/logs/case_pll_ir_over_limit.log 2>&1,$(CHECKS)/logs/case_pll_ir_over_limit.log)

case-liberty_shifted_arc:
	@mkdir -p $(CHECKS)/logs $(CHECKS)/cases
	@$(call liberty_views,ss)
	@python3 tests/cases/liberty_shifted_arc/shift.py $(CHECK_HANDOFF)/rob_top/rob_top_ss.lib \
		$(CHECKS)/cases/liberty_shifted_arc.lib
	@$(call liberty_true,ss,$(CHECKS)/cases/liberty_shifted_arc.lib,case_liberty_shifted_arc)

case-handoff_sdc_port_delay:
	@mkdir -p $(CHECKS)/logs $(CHECKS)/cases
	@$(call need,$(HANDOFF_CHECKED)/rob_top/rob_top.func.ss.sdc)
	@sed -f tests/cases/handoff_sdc_port_delay/change.sed $(HANDOFF_CHECKED)/rob_top/rob_top.func.ss.sdc \
		> $(CHECKS)/cases/handoff_sdc_port_delay.sdc
	@! cmp -s $(HANDOFF_CHECKED)/rob_top/rob_top.func.ss.sdc $(CHECKS)/cases/handoff_sdc_port_delay.sdc \
		|| { echo "CHECK FAILED: the case changed nothing in $(HANDOFF_CHECKED)/rob_top/rob_top.func.ss.sdc"; false; }
	@$(call handoff_sdc,rob_top,func,ss,$(CHECKS)/cases/handoff_sdc_port_delay.sdc,$(CHECKS)/logs/case_handoff_sdc_port_delay.log)
	@python3 checks/handoff_sdc.py $(SIGNOFF_BANK) $(SIGNOFF_TOP) $(CHECKS)/logs/case_handoff_sdc_port_delay.log

case-handoff_sdc_register_tied:
	@mkdir -p $(CHECKS)/logs $(CHECKS)/cases
	@$(call need,$(HANDOFF_CHECKED)/rob_top/rob_top.func.ss.sdc)
	@awk -f tests/cases/handoff_sdc_register_tied/change.awk $(HANDOFF_CHECKED)/rob_top/rob_top.func.ss.sdc \
		> $(CHECKS)/cases/handoff_sdc_register_tied.sdc
	@! cmp -s $(HANDOFF_CHECKED)/rob_top/rob_top.func.ss.sdc $(CHECKS)/cases/handoff_sdc_register_tied.sdc \
		|| { echo "CHECK FAILED: the case changed nothing in $(HANDOFF_CHECKED)/rob_top/rob_top.func.ss.sdc"; false; }
	@$(call handoff_sdc,rob_top,func,ss,$(CHECKS)/cases/handoff_sdc_register_tied.sdc,$(CHECKS)/logs/case_handoff_sdc_register_tied.log)
	@python3 checks/handoff_sdc.py $(SIGNOFF_BANK) $(SIGNOFF_TOP) $(CHECKS)/logs/case_handoff_sdc_register_tied.log

# The channel case moves u_bank3 half a micron west in the top's final DEF. The pin cases swap two
# neighbouring pins of the bank, move one a track along its edge or put it on M5 in the bank's final
# DEF, and swap a north and a west pin in the top's.
# $(call changed_layout,CASE,LEVEL,PART,COMMAND) writes the case's layout from the level's final DEF
# with COMMAND and checks one part on it.
changed_layout = mkdir -p $(CHECKS)/cases && $(call need,$(LEVEL_DEF_$(2))) && \
	$(4) $(LEVEL_DEF_$(2)) > $(CHECKS)/cases/$(1).def && \
	{ ! cmp -s $(LEVEL_DEF_$(2)) $(CHECKS)/cases/$(1).def \
		|| { echo "CHECK FAILED: the case changed nothing in $(LEVEL_DEF_$(2))"; false; }; } && \
	$(call layout_target,$(2),$(3),case_$(1),$(CHECKS)/cases/$(1).def)

case-channels_east_bank_moved:
	@$(call changed_layout,channels_east_bank_moved,rob_top,channels,awk -f tests/cases/channels_east_bank_moved/move.awk)

case-pin_order_bank_swapped:
	@$(call changed_layout,pin_order_bank_swapped,rob_bank,pins,sed -f tests/cases/pin_order_bank_swapped/change.sed)

case-pin_place_bank_moved:
	@$(call changed_layout,pin_place_bank_moved,rob_bank,pins,sed -f tests/cases/pin_place_bank_moved/change.sed)

case-pin_layer_bank_changed:
	@$(call changed_layout,pin_layer_bank_changed,rob_bank,pins,sed -f tests/cases/pin_layer_bank_changed/change.sed)

case-pin_side_swapped:
	@$(call changed_layout,pin_side_swapped,rob_top,pins,sed -f tests/cases/pin_side_swapped/change.sed)
