.PHONY: deep-bench deep-directed-bench deep-bench-1.3-fails deep-bench-mutants deep-bench-mutants-fails \
	deep-counters-deposit deep-counters-deposit-netlist

# testbench runs of release 3.0, the window of 512 segments
# Each run is judged by the bench's own last words: BENCH PASS passes, and BENCH FAIL, a run without a
# verdict, a failed simulator or a time-out fails.
DEEP_BENCH ?= build/deep_bench
DEEP_BENCH_TIMEOUT ?= 900
DEEP_BENCH_MODELS = $(CHECKS)/cells/kit_R.v $(PLL_MODEL) $(SRAM_MODEL)

# every run of the sign-off list and the run of the window cases, as NAME=VALUE words joined by commas
DEEP_BENCH_RUNS := test=workload test=single test=random test=edges test=stalls test=reopen test=buffers test=mailbox \
	test=resets,seed=1 test=resets,seed=2 test=pll test=purge test=deep

# $(call deep_bench_sources,SOURCE_ROOT) lists both levels' RTL of a source copy, then the model and the bench
# of the 3.0 copy.
deep_bench_sources = $(DEEP_BENCH_MODELS) $(call duplicate_ack_rtl,$(1)) $(DEEP_SRC)/model/rob_ref.sv $(DEEP_SRC)/tb/rob_tb.sv

# $(call deep_bench_run,FOLDER,FILES,RUN) runs one run and shows its verdict or the reason for none.
deep_bench_run = { log=$(1)/$(3).log; mkdir -p $(1); rm -f $$log; \
	timeout $(DEEP_BENCH_TIMEOUT) $(call simulate_check,$(1)/files.f,rob_tb,,+$(subst $(comma), +,$(3)),$$log); \
	status=$$?; \
	if [ $$status -eq 124 ]; then \
		echo "$(3): no verdict, timed out after $(DEEP_BENCH_TIMEOUT) s"; false; \
	elif grep -q '^BENCH FAIL' $$log; then \
		echo "$(3): $$(grep -m 1 '^BENCH FAIL' $$log)"; false; \
	elif [ $$status -ne 0 ] || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then \
		echo "$(3): no verdict, the simulator exited with $$status (see $$log)"; false; \
	else \
		echo "$(3): BENCH PASS$$(sed -n 's/^FIGURE \([a-z_]*\(records_per_cycle\|latency_cycles\)\) / \1 /p' $$log | paste -sd ',' -)"; \
	fi; }

# $(call deep_bench_all,FOLDER,FILES) runs every run and fails if one of them does.
deep_bench_all = { failed=0; \
	if $(call need,$(2)); then \
		mkdir -p $(1); printf '%s\n' $(2) > $(1)/files.f; \
		$(foreach run,$(DEEP_BENCH_RUNS),$(call deep_bench_run,$(1),$(2),$(run)) || failed=$$((failed + 1));) \
	else \
		failed=$(words $(DEEP_BENCH_RUNS)); \
	fi; \
	echo "$$failed of $(words $(DEEP_BENCH_RUNS)) runs failed in $(1)"; \
	test $$failed -eq 0; }

deep-bench: $(CHECKS)/cells/kit_R.v deep-source
	@$(call deep_bench_all,$(DEEP_BENCH)/rtl_3.0,$(call deep_bench_sources,$(DEEP_SRC)))

# the directed bench of release 1.3 with the 3.0 patch, on the 3.0 RTL; it passes as duplicate_ack_run
# requires, with the simulator's exit 0, the summary CHECK PASSED, a PASS line for every case and no FAIL line.
# DEEP_DIRECTED_SRC names other RTL, so that the recipe can be seen to fail.
DEEP_DIRECTED_SRC ?= $(DEEP_SRC)
deep_directed_run = { log=$(DEEP_BENCH)/$(1)/run.log; mkdir -p $(DEEP_BENCH)/$(1); rm -f $$log; \
	if $(call need,$(2) $(DEEP_SRC)/checks/duplicate_ack_tb.sv); then \
		printf '%s\n' $(2) $(DEEP_SRC)/checks/duplicate_ack_tb.sv > $(DEEP_BENCH)/$(1)/files.f; \
		timeout $(DUPLICATE_ACK_TIMEOUT) $(call simulate_check,$(DEEP_BENCH)/$(1)/files.f,duplicate_ack_tb,,+level=$(1),$$log); \
		status=$$?; \
		grep -E '^(PASS|FAIL|CHECK)' $$log; \
		grep -q '^CHECK' $$log || echo "CHECK FAILED: no result in $$log (exit $$status)"; \
	else \
		status=1; \
	fi; \
	passed=0; for case in $(DUPLICATE_ACK_CASES); do grep -qs "^PASS case $$case (" $$log && passed=$$((passed + 1)); done; \
	[ $$status -eq 0 ] && [ $$(grep -cs '^CHECK PASSED' $$log) -eq 1 ] && ! grep -qs '^FAIL' $$log \
		&& [ $$passed -eq $(words $(DUPLICATE_ACK_CASES)) ]; }

deep-directed-bench: $(CHECKS)/cells/kit_R.v deep-source
	@$(call deep_directed_run,directed_3.0,$(DEEP_BENCH_MODELS) $(call duplicate_ack_rtl,$(DEEP_DIRECTED_SRC)))

# The window cases of the 3.0 bench, each run alone on the 1.3 RTL, must each fail with the finding that a
# window of 256 gives. The bench and model are those of the 3.0 copy. The case open of +test=deep is left
# out, because it needs no window of 512 and passes on 1.3. DEEP_BENCH_OLD_SRC names other sources,
# so that the recipe can be seen to fail on RTL that passes.
DEEP_BENCH_OLD_SRC ?= $(DUPLICATE_ACK_SRC)
DEEP_BENCH_CASES := upper_half upper_edge wrap full halves random crossing words registers
DEEP_FINDING_upper_half := ^BENCH FAIL window 256 to 511: out_of_window of bank 0 after segments at base \+ 256, .* reads 0+4, expected 0+ \(
DEEP_FINDING_upper_edge := ^BENCH FAIL window 512 above: out_of_window of bank 1 after segments at base \+ 512, .* reads 0+4, expected 0+3 \(
DEEP_FINDING_wrap := ^BENCH FAIL run through bit 511 of connection 410: read_window word [0-7] of connection 410 reads [0-9a-f]{16}, expected
DEEP_FINDING_full := ^BENCH FAIL full window: read_window word [0-7] of connection 415 reads [0-9a-f]{16}, expected
DEEP_FINDING_halves := ^BENCH FAIL lower half full from bit 0: read_window word [0-7] of connection 425 reads [0-9a-f]{16}, expected
DEEP_FINDING_random := ^BENCH FAIL completion [0-9a-f]{16} is not a later state of connection 20[0-7] \(next made
DEEP_FINDING_crossing := ^BENCH FAIL completion [0-9a-f]{16} is not a later state of connection 430 \(next made
DEEP_FINDING_words := ^BENCH FAIL read_window words: read_window of connection 420 with arg0 [0-9a-f]{8} reads [0-9a-f]{16}, expected
DEEP_FINDING_registers := ^BENCH FAIL ID reads 524f4203 with pslverr 0, expected 524f4401

# $(call deep_case_fails,FOLDER,CASE) runs one case on the sources of FOLDER/files.f and shows one line.
deep_case_fails = { log=$(1)/$(2).log; rm -f $$log; \
	if [ -z '$(DEEP_FINDING_$(2))' ]; then echo "$(2): no finding is given for the case"; false; else \
	timeout $(DEEP_BENCH_TIMEOUT) $(call simulate_check,$(1)/files.f,rob_tb,,+test=deep +case=$(2),$$log); \
	status=$$?; \
	if [ $$status -eq 124 ]; then \
		echo "$(2): timed out after $(DEEP_BENCH_TIMEOUT) s"; false; \
	elif grep -q '^BENCH PASS' $$log; then \
		echo "$(2): the case passed on $(DEEP_BENCH_OLD_SRC) (see $$log)"; false; \
	elif ! grep -qE '$(DEEP_FINDING_$(2))' $$log; then \
		echo "$(2): no finding '$(DEEP_FINDING_$(2))' (see $$log)"; false; \
	else \
		echo "$(2): failed as expected, $$(grep -m 1 '^BENCH FAIL' $$log)"; \
	fi; fi; }

deep-bench-1.3-fails: $(CHECKS)/cells/kit_R.v deep-source duplicate-ack-source
	@folder=$(DEEP_BENCH)/fails_1.3; failed=0; mkdir -p $$folder; \
	if $(call need,$(call deep_bench_sources,$(DEEP_BENCH_OLD_SRC))); then \
		printf '%s\n' $(call deep_bench_sources,$(DEEP_BENCH_OLD_SRC)) > $$folder/files.f; \
		$(foreach case,$(DEEP_BENCH_CASES),$(call deep_case_fails,$$folder,$(case)) || failed=$$((failed + 1));) \
	else \
		failed=$(words $(DEEP_BENCH_CASES)); \
	fi; \
	echo "$$failed of $(words $(DEEP_BENCH_CASES)) window cases did not fail as expected on $(DEEP_BENCH_OLD_SRC)"; \
	test $$failed -eq 0

# RTL mutants of release 3.0
# Each NAME.patch of a case folder applies to a copy of the 3.0 sources. NAME.run names one run of the bench
# as the words of DEEP_BENCH_RUNS do. The run must pass on the 3.0 RTL and fail on the copy with a BENCH FAIL
# line that matches the one-line extended expression in NAME.expect.
DEEP_MUTANT_CASES := tests/cases/deep_mutants

# $(call deep_mutant_names,FOLDER)
deep_mutant_names = $(sort $(basename $(notdir $(wildcard $(1)/*.patch))))

# $(call deep_mutant_run,FOLDER,SOURCE_ROOT) runs the run in the shell variable run on the RTL of SOURCE_ROOT
# and leaves the simulator's exit status in status.
deep_mutant_run = { mkdir -p $(1); rm -f $(1)/run.log; printf '%s\n' $(call deep_bench_sources,$(2)) > $(1)/files.f; \
	timeout $(DEEP_BENCH_TIMEOUT) $(call simulate_check,$(1)/files.f,rob_tb,,$$(printf '+%s' "$$run" | sed 's/$(comma)/ +/g'),$(1)/run.log); \
	status=$$?; }

# $(call deep_mutant,NAME,FOLDER) runs the named run on the 3.0 RTL and on the mutant NAME of FOLDER, and
# shows one line.
deep_mutant = { root=$(DEEP_BENCH)/mutant_$(1); expect=$(2)/$(1).expect; run=$$(cat $(2)/$(1).run 2> /dev/null); \
	if ! [ -s $$expect ] || [ $$(grep -c '' $$expect) -ne 1 ] || ! grep -q . $$expect; then \
		echo "mutant_$(1): $$expect holds no one-line finding"; false; \
	elif [ $$(grep -c '' $(2)/$(1).run 2> /dev/null) != 1 ] \
		|| ! printf '%s' "$$run" | grep -qE '^test=[a-z_]+($(comma)[a-z_]+=[a-z0-9_]+)*$$'; then \
		echo "mutant_$(1): $(2)/$(1).run names no run"; false; \
	elif ! { rm -rf $$root && mkdir -p $$root/src && cp -r $(DEEP_SRC)/. $$root/src/; } \
		|| ! patch -s -p1 -d $$root/src --no-backup-if-mismatch < $(2)/$(1).patch > $$root/patch.out 2>&1; then \
		echo "mutant_$(1): $(2)/$(1).patch does not apply (see $$root/patch.out)"; false; \
	elif diff -rq $(DEEP_SRC)/rtl $$root/src/rtl > /dev/null; then \
		echo "mutant_$(1): $(2)/$(1).patch changes no RTL file"; false; \
	else \
		start=$$SECONDS; \
		$(call deep_mutant_run,$$root/clean,$(DEEP_SRC)); \
		if [ $$status -ne 0 ] || grep -q '^BENCH FAIL' $$root/clean/run.log || [ "$$(tail -n 1 $$root/clean/run.log)" != "BENCH PASS" ]; then \
			echo "mutant_$(1): $$run does not pass on $(DEEP_SRC) (see $$root/clean/run.log)"; false; \
		else \
			$(call deep_mutant_run,$$root/run,$$root/src); \
			finding=$$(grep -m 1 '^BENCH FAIL' $$root/run/run.log); \
			if [ $$status -eq 124 ]; then \
				echo "mutant_$(1): $$run timed out after $(DEEP_BENCH_TIMEOUT) s (see $$root/run/run.log)"; false; \
			elif [ -z "$$finding" ] && [ $$status -eq 0 ] && [ "$$(tail -n 1 $$root/run/run.log)" = "BENCH PASS" ]; then \
				echo "mutant_$(1): the bench passed the mutant in $$run in $$((SECONDS - start)) s (see $$root/run/run.log)"; false; \
			elif [ -z "$$finding" ]; then \
				echo "mutant_$(1): no verdict in $$run, the simulator exited with $$status (see $$root/run/run.log)"; false; \
			elif ! printf '%s\n' "$$finding" | grep -qE -- "$$(cat $$expect)"; then \
				echo "mutant_$(1): the finding in $$run does not match '$$(cat $$expect)' (see $$root/run/run.log)"; false; \
			else \
				echo "mutant_$(1): failed as expected in $$run in $$((SECONDS - start)) s, $$finding"; \
			fi; \
		fi; \
	fi; }

# $(call deep_mutants,FOLDER) runs every mutant of FOLDER, which must hold at least one.
deep_mutants = { failed=0; \
	if ! [ -d $(1) ]; then \
		echo "mutants: no folder $(1)"; failed=1; \
	elif [ -z "$(call deep_mutant_names,$(1))" ]; then \
		echo "mutants: no patch in $(1)"; failed=1; \
	fi; \
	for finding in $(wildcard $(1)/*.expect $(1)/*.run); do \
		[ -f $${finding%.*}.patch ] || { echo "mutants: $$finding has no patch"; failed=1; }; \
	done; \
	$(foreach name,$(call deep_mutant_names,$(1)),$(call deep_mutant,$(name),$(1)) || failed=1;) \
	test $$failed -eq 0; }

deep-bench-mutants: $(CHECKS)/cells/kit_R.v deep-source
	@$(call deep_mutants,$(DEEP_MUTANT_CASES))

# a patch that changes a comment alone must pass the bench, and so fail the mutant recipe
deep-bench-mutants-fails: $(CHECKS)/cells/kit_R.v deep-source
	@mkdir -p $(DEEP_BENCH)
	@if $(call deep_mutants,$(DEEP_MUTANT_CASES)/comment_only) > $(DEEP_BENCH)/mutant_comment_only.line 2>&1; then \
		cat $(DEEP_BENCH)/mutant_comment_only.line; echo "the mutant recipe passed a patch that changes no logic"; false; \
	elif grep -q 'the bench passed the mutant' $(DEEP_BENCH)/mutant_comment_only.line; then \
		cat $(DEEP_BENCH)/mutant_comment_only.line; echo "the mutant recipe failed as expected"; \
	else \
		cat $(DEEP_BENCH)/mutant_comment_only.line; echo "the mutant recipe failed without running the bench"; false; \
	fi

# The deposit bench of the counters runs on the 3.0 RTL and on copies with the sign-off mutants of the
# counters that no sign-off run reaches. The RTL must pass, and each mutant must fail on a counter read.
DEEP_COUNTERS_MUTANT_CASES ?= tests/cases/counters_mutants

# $(call deep_counters_run,FOLDER,SOURCE_ROOT) runs the deposit bench on the RTL of SOURCE_ROOT and leaves
# the simulator's exit status in status.
deep_counters_run = { mkdir -p $(1); rm -f $(1)/run.log; \
	printf '%s\n' $(DEEP_BENCH_MODELS) $(call duplicate_ack_rtl,$(2)) $(DEEP_SRC)/model/rob_ref.sv $(DEEP_SRC)/tb/rob_counters_tb.sv \
		> $(1)/files.f; \
	timeout $(DEEP_BENCH_TIMEOUT) $(call simulate_check,$(1)/files.f,rob_counters_tb,,,$(1)/run.log); \
	status=$$?; }

# $(call deep_counters_mutant,NAME) runs the deposit bench on the mutant NAME and shows one line.
deep_counters_mutant = { root=$(DEEP_BENCH)/counters_mutant_$(1); \
	if ! { rm -rf $$root && mkdir -p $$root/src && cp -r $(DEEP_SRC)/rtl $$root/src/; } \
		|| ! patch -s -p1 -d $$root/src --no-backup-if-mismatch < $(DEEP_COUNTERS_MUTANT_CASES)/$(1).patch > $$root/patch.out 2>&1; then \
		echo "$(1): $(DEEP_COUNTERS_MUTANT_CASES)/$(1).patch does not apply (see $$root/patch.out)"; false; \
	else \
		$(call deep_counters_run,$$root/run,$$root/src); \
		if [ $$status -eq 0 ] && tail -n 1 $$root/run/run.log | grep -q '^COUNTERS PASS'; then \
			echo "$(1): MISSED by the deposit bench (see $$root/run/run.log)"; false; \
		elif tail -n 1 $$root/run/run.log | grep -qE '^COUNTERS FAIL [0-9]+ of [0-9]+ reads' \
			&& grep -q '^FAIL read bank' $$root/run/run.log && ! grep -q '^FAIL read ID' $$root/run/run.log; then \
			echo "$(1): caught, $$(tail -n 1 $$root/run/run.log), $$(grep -m 1 '^FAIL read bank' $$root/run/run.log)"; \
		else \
			echo "$(1): failed without a counter read, exit $$status (see $$root/run/run.log)"; false; \
		fi; \
	fi; }

deep-counters-deposit: $(CHECKS)/cells/kit_R.v deep-source
	@failed=0; folder=$(DEEP_BENCH)/counters_rtl_3.0; \
	$(call deep_counters_run,$$folder,$(DEEP_SRC)); \
	if [ $$status -eq 0 ] && tail -n 1 $$folder/run.log | grep -q '^COUNTERS PASS'; then \
		echo "rtl_3.0: $$(tail -n 1 $$folder/run.log)"; \
	else \
		echo "rtl_3.0: no COUNTERS PASS, exit $$status (see $$folder/run.log)"; failed=1; \
	fi; \
	if [ -z "$(wildcard $(DEEP_COUNTERS_MUTANT_CASES)/*.patch)" ]; then \
		echo "mutants: no patch in $(DEEP_COUNTERS_MUTANT_CASES)"; failed=1; \
	fi; \
	$(foreach name,$(basename $(notdir $(wildcard $(DEEP_COUNTERS_MUTANT_CASES)/*.patch))),$(call deep_counters_mutant,$(name)) || failed=1;) \
	test $$failed -eq 0

# The same bench on the final 3.0 bank netlist with the top's RTL. Tap, fill and decap cells have no
# model, so they are left out of the copy, and the deposit module is written from the copy.
DEEP_COUNTERS_NETLIST ?= $(DEEP_BANK)/6_final.v

deep-counters-deposit-netlist: $(CELL_MODELS) deep-source
	@folder=$(DEEP_BENCH)/counters_netlist_3.0; rm -rf $$folder; mkdir -p $$folder; \
	if ! { $(call need,$(DEEP_COUNTERS_NETLIST)); }; then \
		echo "netlist_3.0: no run"; false; \
	elif ! grep -vE '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL) [^ ]+ \(\);$$' $(DEEP_COUNTERS_NETLIST) \
			> $$folder/rob_bank.v \
		|| ! awk -f $(DEEP_SRC)/tb/rob_counters_deposit.awk $$folder/rob_bank.v > $$folder/deposit.sv 2> $$folder/deposit.out; then \
		echo "netlist_3.0: no deposit module for $(DEEP_COUNTERS_NETLIST) (see $$folder/deposit.out)"; false; \
	else \
		printf '%s\n' $(CELL_MODELS) $(PLL_MODEL) $(SRAM_MODEL) $(DEEP_TOP_RTL) $$folder/rob_bank.v $$folder/deposit.sv \
			$(DEEP_SRC)/model/rob_ref.sv $(DEEP_SRC)/tb/rob_counters_tb.sv > $$folder/files.f; \
		timeout $(DEEP_BENCH_TIMEOUT) $(call simulate_check,$$folder/files.f,rob_counters_tb,COUNTERS_NETLIST,,$$folder/run.log); \
		status=$$?; \
		if [ $$status -eq 0 ] && tail -n 1 $$folder/run.log | grep -q '^COUNTERS PASS'; then \
			echo "netlist_3.0: $$(tail -n 1 $$folder/run.log)"; \
		elif [ $$status -eq 124 ]; then \
			echo "netlist_3.0: no verdict, timed out after $(DEEP_BENCH_TIMEOUT) s (see $$folder/run.log)"; false; \
		else \
			echo "netlist_3.0: no COUNTERS PASS, exit $$status, $$(tail -n 1 $$folder/run.log) (see $$folder/run.log)"; false; \
		fi; \
	fi

# sign-off's checks of the bench, its coverage and its mutants on the 3.0 RTL of both levels, each in a
# folder of its own, because a run empties its folder
.PHONY: deep-signoff-mutants deep-signoff-mutants-bank deep-signoff-mutants-top
DEEP_SIGNOFF_RTL := build/signoff_rtl

deep-signoff-mutants: deep-signoff-mutants-bank deep-signoff-mutants-top

deep-signoff-mutants-bank: deep-source
	signoff run signoff/rob_bank_deep.toml --only lock,design,bench,coverage,mutants --out $(DEEP_SIGNOFF_RTL)/rob_bank_deep

deep-signoff-mutants-top: deep-source
	signoff run signoff/rob_top_deep.toml --only lock,design,bench,coverage,mutants --out $(DEEP_SIGNOFF_RTL)/rob_top_deep
