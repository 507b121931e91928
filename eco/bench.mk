.PHONY: counters-deposit counters-deposit-rtl counters-deposit-synth counters-deposit-netlist counters-deposit-fails \
	counters-deposit-mutants counters-deposit-mutant \
	counters-cells

# deposit bench of the 48-bit counters
# It runs on the patched RTL, on the top's patched RTL with the synthesized bank, and on the bank netlist
# that COUNTERS_BANK_NETLIST names, such as $(ECO_BANK)/6_final.v. The 1.0 RTL must fail it.
COUNTERS := $(ECO)/bench
COUNTERS_BANK_NETLIST ?=
COUNTERS_CELLS = $(foreach vt,R L SL,$(COUNTERS)/checks/cells/kit_$(vt).v)
COUNTERS_MODELS := views/pll/rob_pll_model.v views/sram/fakeregfile_128x64.v
COUNTERS_BENCH = $(ECO_SRC)/model/rob_ref.sv $(ECO_SRC)/tb/rob_counters_tb.sv

# the cell models of the project's checks, made by their rule in this folder
counters-cells:
	@$(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST)) CHECKS=$(COUNTERS)/checks $(COUNTERS_CELLS)

# $(call counters_netlist,NAME,NETLIST) copies a bank netlist and writes its deposit module.
# Tap, fill and decap cells have no model, so their instances are left out of the copy.
define counters_netlist
	@test -f $(2) || { echo "$(1): COUNTERS FAIL $(2) is missing"; false; }
	@mkdir -p $(COUNTERS)/$(1)
	@grep -vE '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL) [^ ]+ \(\);$$' $(2) > $(COUNTERS)/$(1)/rob_bank.v
	@awk -f $(ECO_SRC)/tb/rob_counters_deposit.awk $(COUNTERS)/$(1)/rob_bank.v > $(COUNTERS)/$(1)/deposit.sv \
		|| { echo "$(1): COUNTERS FAIL no deposit module for $(2)"; false; }
endef

# $(call counters_run,NAME,FILES,DEFINES,ARGUMENTS) leaves the log, the simulator's status and one line.
define counters_run
	@mkdir -p $(COUNTERS)/$(1)
	@printf '%s\n' $(2) > $(COUNTERS)/$(1)/files.f
	@start=$$SECONDS; \
	$(call simulate_check,$(COUNTERS)/$(1)/files.f,rob_counters_tb,$(3),$(4),$(COUNTERS)/$(1)/run.log); \
	echo $$? > $(COUNTERS)/$(1)/status; \
	echo "$(1): $$(tail -1 $(COUNTERS)/$(1)/run.log) ($$((SECONDS - start)) s)"
endef

# a run passes on its last line alone
counters_passed = test "$$(cat $(COUNTERS)/$(1)/status)" = 0 && tail -1 $(COUNTERS)/$(1)/run.log | grep -q '^COUNTERS PASS'

counters-deposit-rtl: $(ECO_SRC)/applied counters-cells
	$(call counters_run,rtl,$(COUNTERS)/checks/cells/kit_R.v $(COUNTERS_MODELS) \
		$(sort $(ECO_BANK_RTL) $(ECO_TOP_RTL)) $(COUNTERS_BENCH),,)
	@$(call counters_passed,rtl)

counters-deposit-synth: $(ECO_BANK)/synth/rob_bank.v counters-cells
	$(call counters_netlist,synth,$<)
	$(call counters_run,synth,$(COUNTERS_CELLS) $(COUNTERS_MODELS) $(ECO_TOP_RTL) \
		$(COUNTERS)/synth/rob_bank.v $(COUNTERS)/synth/deposit.sv $(COUNTERS_BENCH),COUNTERS_NETLIST,)
	@$(call counters_passed,synth)

counters-deposit-netlist: $(ECO_SRC)/applied counters-cells
	@test -n "$(COUNTERS_BANK_NETLIST)" || { echo "netlist: COUNTERS FAIL COUNTERS_BANK_NETLIST names no netlist"; false; }
	$(call counters_netlist,netlist,$(COUNTERS_BANK_NETLIST))
	$(call counters_run,netlist,$(COUNTERS_CELLS) $(COUNTERS_MODELS) $(ECO_TOP_RTL) \
		$(COUNTERS)/netlist/rob_bank.v $(COUNTERS)/netlist/deposit.sv $(COUNTERS_BENCH),COUNTERS_NETLIST,)
	@$(call counters_passed,netlist)

counters-deposit: counters-deposit-rtl counters-deposit-synth $(if $(COUNTERS_BANK_NETLIST),counters-deposit-netlist)

# The 1.0 RTL must fail on a counter read. Its ID is 0x524F4201, and the bench is told so.
counters-deposit-fails: $(ECO_SRC)/applied counters-cells
	$(call counters_run,release_1_0,$(COUNTERS)/checks/cells/kit_R.v $(COUNTERS_MODELS) \
		$(sort $(BANK_RTL) $(TOP_RTL)) $(COUNTERS_BENCH),,+id=524F4201)
	@log=$(COUNTERS)/release_1_0/run.log; \
	if $(call counters_passed,release_1_0); then \
		echo "counters-deposit passed the 1.0 RTL"; false; \
	elif tail -1 $$log | grep -q '^COUNTERS FAIL [0-9]* of [0-9]* reads' && grep -q '^FAIL read bank' $$log \
		&& ! grep -q '^FAIL read ID' $$log; then \
		grep -m1 '^FAIL read bank' $$log; \
		echo "counters-deposit failed on the 1.0 RTL as expected"; \
	else \
		echo "counters-deposit failed on the 1.0 RTL without a failed counter read (see $$log)"; false; \
	fi

# sign-off mutants of the counters that no sign-off bench run reaches, each of which the deposit
# testbench must catch on a patched copy of the 1.1 RTL
COUNTERS_MUTANTS := $(basename $(notdir $(wildcard tests/cases/counters_mutants/*.patch)))

counters-deposit-mutants: $(ECO_SRC)/applied counters-cells
	@for name in $(COUNTERS_MUTANTS); do \
		rm -rf $(COUNTERS)/mutant_$$name && mkdir -p $(COUNTERS)/mutant_$$name && cp -r $(ECO_SRC)/rtl $(COUNTERS)/mutant_$$name/ && \
		patch -s -p1 -d $(COUNTERS)/mutant_$$name --no-backup-if-mismatch < tests/cases/counters_mutants/$$name.patch || exit 1; \
	done
	@status=0; \
	for name in $(COUNTERS_MUTANTS); do \
		$(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST)) counters-deposit-mutant MUTANT=$$name || status=1; \
	done; \
	test $$status -eq 0

counters-deposit-mutant:
	$(call counters_run,mutant_$(MUTANT)/run,$(COUNTERS)/checks/cells/kit_R.v $(COUNTERS_MODELS) \
		$(sort $(patsubst $(ECO_SRC)/%,$(COUNTERS)/mutant_$(MUTANT)/%,$(ECO_BANK_RTL) $(ECO_TOP_RTL))) $(COUNTERS_BENCH),,)
	@if $(call counters_passed,mutant_$(MUTANT)/run); then \
		echo "$(MUTANT): MISSED by the deposit testbench"; false; \
	else \
		echo "$(MUTANT): caught, $$(grep -m1 '^FAIL read' $(COUNTERS)/mutant_$(MUTANT)/run/run.log)"; \
	fi
