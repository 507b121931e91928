.PHONY: purge-faults purge-faults-fails mutant-tests duplicate-ack-cost

# testbench runs on patched copies of the RTL
# $(TB)/GROUP/NAME.line applies tests/cases/GROUP/NAME.patch (or .diff) to a copy of the RTL, runs the
# runs of RUNS_GROUP on it and writes one line. A run is judged by its own last words: BENCH FAIL
# catches the change, BENCH PASS misses it, and a run with neither has no verdict. NAME clean takes
# the RTL as it is.
TB ?= build/tb
TB_RTL := $(filter-out rtl/top/rob_pll.v,$(sort $(wildcard rtl/bank/*.v rtl/lib/*.v rtl/top/*.v)))
TB_MODELS := views/pll/rob_pll_model.v views/sram/fakeregfile_128x64.v
TB_SOURCES := model/rob_ref.sv tb/rob_tb.sv
TB_TIMEOUT ?= 900

RUNS_purge_faults ?= purge stalls buffers reopen
RUNS_mutants ?= edges

tb_patch = $(firstword $(wildcard tests/cases/$(1)/$(2).patch tests/cases/$(1)/$(2).diff) /dev/null)

$(TB)/%.line: $(CHECKS)/cells/kit_R.v FORCE
	@rm -rf $(TB)/$* && mkdir -p $(TB)/$*
	@cp -r rtl $(TB)/$*/
	@if [ $(*F) != clean ] && ! patch -s -p1 -d $(TB)/$* < $(call tb_patch,$(*D),$(*F)) > $(TB)/$*/patch.log 2>&1; then \
		echo "$(*F): MISSED, the patch does not apply" > $@; \
	elif [ $(*F) != clean ] && diff -rq rtl $(TB)/$*/rtl > /dev/null; then \
		echo "$(*F): MISSED, the patch changes no RTL file" > $@; \
	else \
		printf '%s\n' $< $(TB_MODELS) $(addprefix $(TB)/$*/,$(TB_RTL)) $(TB_SOURCES) > $(TB)/$*/files.f; \
		caught=""; passed=""; broken=""; \
		for run in $(RUNS_$(*D)); do \
			log=$(TB)/$*/$$run.log; \
			timeout $(TB_TIMEOUT) $(call simulate_check,$(TB)/$*/files.f,rob_tb,,+test=$$run,$$log); \
			if grep -q '^BENCH FAIL' $$log; then \
				caught="$$caught $$run"; \
			elif grep -q '^BENCH PASS' $$log; then \
				passed="$$passed $$run"; \
			else \
				broken="$$broken $$run"; \
			fi; \
		done; \
		if [ -n "$$broken" ]; then \
			echo "$(*F): NO VERDICT from$$broken" > $@; \
		elif [ $(*F) = clean ]; then \
			echo "clean: $${caught:+FAILS$$caught}$${caught:-passes$$passed}" > $@; \
		elif [ -n "$$caught" ]; then \
			echo "$(*F): caught by$$caught" > $@; \
		else \
			echo "$(*F): MISSED by$$passed" > $@; \
		fi; \
	fi

# $(call tb_verdict,GROUP,NAMES) prints the lines, and fails if the clean RTL fails or a patch is missed
define tb_verdict
	@cat $(TB)/$(1)/clean.line $(foreach name,$(2),$(TB)/$(1)/$(name).line)
	@caught=$$(cat $(foreach name,$(2),$(TB)/$(1)/$(name).line) | grep -c ': caught by'); \
	echo "$$caught of $(words $(2)) patches caught"; \
	grep -q '^clean: passes' $(TB)/$(1)/clean.line && test $$caught -eq $(words $(2))
endef

# purge faults: one row bit of one key's purge compare inverted
PURGE_FAULTS ?= $(basename $(notdir $(wildcard tests/cases/purge_faults/*.patch)))

purge-faults: $(foreach name,clean $(PURGE_FAULTS),$(TB)/purge_faults/$(name).line)
	$(call tb_verdict,purge_faults,$(PURGE_FAULTS))

# a patch that changes a comment alone must be reported as missed, and must fail the target
purge-faults-fails:
	@mkdir -p $(TB)
	@$(MAKE) --no-print-directory purge-faults TB=$(TB)/fails RUNS_purge_faults=purge \
		PURGE_FAULTS=comment_only > $(TB)/purge_faults_fails.log 2>&1; status=$$?; \
	cat $(TB)/purge_faults_fails.log; \
	if [ $$status -eq 0 ]; then \
		echo "purge-faults passed a patch that changes no logic"; false; \
	elif grep -q '^comment_only: MISSED' $(TB)/purge_faults_fails.log; then \
		echo "purge-faults failed as expected"; \
	else \
		echo "purge-faults failed without reporting the patch as missed"; false; \
	fi

# mutants of the sign-off runs that a run now catches
MUTANT_PATCHES ?= $(basename $(notdir $(wildcard tests/cases/mutants/*.patch)))

mutant-tests: $(foreach name,clean $(MUTANT_PATCHES),$(TB)/mutants/$(name).line)
	$(call tb_verdict,mutants,$(MUTANT_PATCHES))

# the cost of path duplicates: the throughput workload of the 1.3 bench without and with one record in
# sixteen retransmitted, on the 1.3 RTL, with no target
DUPLICATE_ACK_COST := $(DUPLICATE_ACK)/cost
duplicate-ack-cost: $(CHECKS)/cells/kit_R.v duplicate-ack-source
	@mkdir -p $(DUPLICATE_ACK_COST)
	@printf '%s\n' $(CHECKS)/cells/kit_R.v $(PLL_MODEL) $(SRAM_MODEL) \
		$(sort $(addprefix $(DUPLICATE_ACK_SRC)/,$(BANK_RTL) $(TOP_RTL) rtl/lib/rob_revision_bit.v)) \
		$(DUPLICATE_ACK_SRC)/model/rob_ref.sv $(DUPLICATE_ACK_SRC)/tb/rob_tb.sv > $(DUPLICATE_ACK_COST)/files.f
	@$(call simulate_check,$(DUPLICATE_ACK_COST)/files.f,rob_tb,,+test=duplicates,$(DUPLICATE_ACK_COST)/run.log) \
		|| { tail -20 $(DUPLICATE_ACK_COST)/run.log; false; }
	@grep -q '^FIGURE duplicates_records_per_cycle ' $(DUPLICATE_ACK_COST)/run.log \
		|| { echo "duplicate cost: no figures in $(DUPLICATE_ACK_COST)/run.log"; false; }
	@grep '^FIGURE' $(DUPLICATE_ACK_COST)/run.log

# the deposit bench of the 1.3 copy on the 1.3 RTL and on the final 1.3 bank netlist with the top's RTL,
# where path duplicates owe acknowledgment words
.PHONY: counters-deposit-1.3
COUNTERS_DUPLICATE_ACK_NETLIST ?= $(DUPLICATE_ACK_BANK)/6_final.v
counters-deposit-1.3: COUNTERS := $(DUPLICATE_ACK)/bench
counters-deposit-1.3: COUNTERS_BENCH = $(DUPLICATE_ACK_SRC)/model/rob_ref.sv $(DUPLICATE_ACK_SRC)/tb/rob_counters_tb.sv
counters-deposit-1.3: duplicate-ack-source
	@$(MAKE) -s --no-print-directory counters-cells COUNTERS=$(COUNTERS)
	$(call counters_run,rtl,$(COUNTERS)/checks/cells/kit_R.v $(COUNTERS_MODELS) \
		$(sort $(DUPLICATE_ACK_BANK_RTL) $(DUPLICATE_ACK_TOP_RTL)) $(COUNTERS_BENCH),,)
	$(call counters_netlist,netlist,$(COUNTERS_DUPLICATE_ACK_NETLIST))
	$(call counters_run,netlist,$(COUNTERS_CELLS) $(COUNTERS_MODELS) $(DUPLICATE_ACK_TOP_RTL) \
		$(COUNTERS)/netlist/rob_bank.v $(COUNTERS)/netlist/deposit.sv $(COUNTERS_BENCH),COUNTERS_NETLIST,)
	@$(call counters_passed,rtl) && $(call counters_passed,netlist)
