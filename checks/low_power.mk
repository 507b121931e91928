.PHONY: low-power-power-bench low-power-power-bench-1.3 low-power-power-bench-mutants low-power-bench-unread \
	low-power-bench-unread-fails

# power at sustained load, release 1.4
# The power bench drives one bank at its ports and counts the clocked cycles of each SRAM port against
# the rules for 1.4. The bank runs with the SRAM model of checks/low_power in place of the wrapper and the
# macro, which returns random bits from a port that was not read in that cycle.
LOW_POWER_BENCH := build/low_power_bench
LOW_POWER_BENCH_TIMEOUT ?= 900
LOW_POWER_SRAM_MODEL := checks/low_power/rob_sram_128x64_model.v
LOW_POWER_POWER_CASES := a b c d e1 e2 e3 e4 f g i1 i2 h1 h2 h3
LOW_POWER_CASES := tests/cases/low_power

# the 1.4 sources, which make low-power-source patches
LOW_POWER_BENCH_SRC := $(LOW_POWER_SRC)
LOW_POWER_BENCH_SOURCE := low-power-source

# $(call low_power_rtl,SOURCE_ROOT,FOLDERS) lists the RTL of FOLDERS under SOURCE_ROOT/rtl, without the SRAM
# wrapper and the PLL's empty module. It lists the folders when the recipe runs, so that a file that a
# patch adds is taken too.
low_power_rtl = ls $(foreach folder,$(2),$(1)/rtl/$(folder)/*.v) | grep -v -E '/(rob_sram_128x64|rob_pll)\.v$$'

# $(call low_power_power_run,NAME,SOURCE_ROOT) runs the power bench on the bank of SOURCE_ROOT and shows its
# result lines. It passes only where the simulator exits 0 and the log has the summary CHECK PASSED, a PASS
# line for every case and no FAIL line.
low_power_power_run = { folder=$(LOW_POWER_BENCH)/$(1); log=$$folder/run.log; rm -rf $$folder; mkdir -p $$folder; \
	{ echo $(CHECKS)/cells/kit_R.v; $(call low_power_rtl,$(2),bank lib); \
		echo $(LOW_POWER_SRAM_MODEL); echo checks/low_power/power_tb.sv; } > $$folder/files.f; \
	if grep -q '/rtl/bank/rob_bank\.v$$' $$folder/files.f; then \
		timeout $(LOW_POWER_BENCH_TIMEOUT) $(call simulate_check,$$folder/files.f,power_tb,,+level=$(1),$$log); \
		status=$$?; \
		grep -E '^(PASS|FAIL|FIGURE|CHECK)' $$log; \
		grep -q '^CHECK' $$log || echo "CHECK FAILED: no result in $$log (exit $$status)"; \
	else \
		echo "CHECK FAILED: no bank sources in $(2)"; status=1; \
	fi; \
	passed=0; for name in $(LOW_POWER_POWER_CASES); do grep -qs "^PASS case $$name (" $$log && passed=$$((passed + 1)); done; \
	[ $$status -eq 0 ] && [ $$(grep -cs '^CHECK PASSED' $$log) -eq 1 ] && ! grep -qs '^FAIL' $$log \
		&& [ $$passed -eq $(words $(LOW_POWER_POWER_CASES)) ]; }

low-power-power-bench: $(CHECKS)/cells/kit_R.v $(LOW_POWER_BENCH_SOURCE)
	@$(call low_power_power_run,rtl_1.4,$(LOW_POWER_BENCH_SRC))

# Release 1.3 reads every SRAM for every operation and writes whole windows and both path words, so the
# bench must fail on it, with its summary, in exactly the cases that the expectation lists.
LOW_POWER_EXPECT_1.3 := $(LOW_POWER_CASES)/power_bench_1.3.expect

low-power-power-bench-1.3: $(CHECKS)/cells/kit_R.v duplicate-ack-source
	@out=$(LOW_POWER_BENCH)/rtl_1.3.out; log=$(LOW_POWER_BENCH)/rtl_1.3/run.log; mkdir -p $(LOW_POWER_BENCH); \
	expected=$$(sort -u $(LOW_POWER_EXPECT_1.3) | paste -sd ' ' -); \
	if [ -z "$$expected" ]; then \
		echo "rtl_1.3: no case names in $(LOW_POWER_EXPECT_1.3)"; false; \
	elif $(call low_power_power_run,rtl_1.3,$(DUPLICATE_ACK_SRC)) > $$out 2>&1; then \
		cat $$out; echo "rtl_1.3: the power bench passed release 1.3"; false; \
	elif ! grep -q '^CHECK FAILED: rtl_1.3, [0-9]* of [0-9]* cases failed' $$log; then \
		cat $$out; echo "rtl_1.3: no summary from the power bench"; false; \
	else \
		failed=$$(sed -n 's/^FAIL case \([a-z0-9]*\) (.*/\1/p' $$log | sort -u | paste -sd ' ' -); \
		grep -E '^(FIGURE|CHECK)' $$log; \
		if [ "$$failed" = "$$expected" ]; then \
			echo "rtl_1.3: failed as expected in cases $$failed"; \
		else \
			echo "rtl_1.3: failed in cases '$$failed' where $(LOW_POWER_EXPECT_1.3) lists '$$expected' (see $$log)"; false; \
		fi; \
	fi

# mutants of the 1.4 RTL
# Each NAME.patch of the case folder that has a NAME.power.expect applies to a copy of the 1.4 sources, and the
# power bench must fail on the copy, with its summary, in at least the cases that NAME.power.expect lists.
LOW_POWER_POWER_MUTANTS = $(sort $(basename $(basename $(notdir $(wildcard $(LOW_POWER_CASES)/*.power.expect)))))

# $(call low_power_mutant_source,NAME,FOLDER) copies the 1.4 sources to FOLDER and applies NAME.patch.
low_power_mutant_source = { root=$(2); \
	if ! { rm -rf $$root && mkdir -p $$root \
		&& cp -r $(LOW_POWER_BENCH_SRC)/rtl $(LOW_POWER_BENCH_SRC)/tb $(LOW_POWER_BENCH_SRC)/model $$root/; }; then \
		echo "$(1): no sources in $(LOW_POWER_BENCH_SRC)"; false; \
	elif ! patch -s -p1 -d $$root --no-backup-if-mismatch < $(LOW_POWER_CASES)/$(1).patch; then \
		echo "$(1): $(LOW_POWER_CASES)/$(1).patch does not apply"; false; \
	elif diff -rq $(LOW_POWER_BENCH_SRC)/rtl $$root/rtl > /dev/null; then \
		echo "$(1): $(LOW_POWER_CASES)/$(1).patch changes no RTL file"; false; \
	fi; }

# $(call low_power_power_mutant,NAME) shows one line.
low_power_power_mutant = { log=$(LOW_POWER_BENCH)/power_$(1)/run.log; \
	expected=$$(sort -u $(LOW_POWER_CASES)/$(1).power.expect | paste -sd ' ' -); \
	if [ -z "$$expected" ]; then \
		echo "$(1): no case names in $(LOW_POWER_CASES)/$(1).power.expect"; false; \
	elif ! $(call low_power_mutant_source,$(1),$(LOW_POWER_BENCH)/power_$(1)_src); then \
		false; \
	elif $(call low_power_power_run,power_$(1),$(LOW_POWER_BENCH)/power_$(1)_src) > $(LOW_POWER_BENCH)/power_$(1).out 2>&1; then \
		echo "$(1): the power bench passed the mutant"; false; \
	elif ! grep -q '^CHECK FAILED: power_$(1), [0-9]* of [0-9]* cases failed' $$log; then \
		echo "$(1): no summary from the power bench (see $(LOW_POWER_BENCH)/power_$(1).out)"; false; \
	else \
		failed_cases=$$(sed -n 's/^FAIL case \([a-z0-9]*\) (.*/\1/p' $$log | sort -u | paste -sd ' ' -); \
		missing=$$(for name in $$expected; do echo " $$failed_cases " | grep -q " $$name " || echo $$name; done | paste -sd ' ' -); \
		if [ -n "$$missing" ]; then \
			echo "$(1): cases $$missing passed the mutant (failed: $$failed_cases; see $$log)"; false; \
		else \
			echo "$(1): failed as expected in cases $$failed_cases"; \
		fi; \
	fi; }

low-power-power-bench-mutants: $(CHECKS)/cells/kit_R.v $(LOW_POWER_BENCH_SOURCE)
	@failed=0; \
	[ -n "$(LOW_POWER_POWER_MUTANTS)" ] || { echo "mutants: no .power.expect in $(LOW_POWER_CASES)"; failed=1; }; \
	$(foreach name,$(LOW_POWER_POWER_MUTANTS),$(call low_power_power_mutant,$(name)) || failed=1;) \
	test $$failed -eq 0

# the locked bench with the SRAM model
# $(call low_power_unread,NAME,SOURCE_ROOT) runs every run of the locked bench of SOURCE_ROOT on its top and
# banks, with the SRAM model in place of the wrapper and the macro (also in the queues), and shows one line a
# run. A run passes with BENCH PASS and fails with BENCH FAIL; a run with neither has no verdict. The
# runs are the sign-off runs of release 1.3, and the four-state simulator runs them.
LOW_POWER_UNREAD_DESIGN := designs/rob_top_duplicate_ack.json
LOW_POWER_UNREAD_RUNS := 12

low_power_unread = { folder=$(LOW_POWER_BENCH)/$(1); rm -rf $$folder; mkdir -p $$folder; \
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
		$(LOW_POWER_UNREAD_DESIGN) > $$folder/runs.txt || exit 1; \
	[ $$(grep -c . $$folder/runs.txt) -eq $(LOW_POWER_UNREAD_RUNS) ] \
		|| { echo "$(1): $(LOW_POWER_UNREAD_DESIGN) lists $$(grep -c . $$folder/runs.txt) runs, not $(LOW_POWER_UNREAD_RUNS)"; exit 1; }; \
	{ echo $(CHECKS)/cells/kit_R.v; echo $(PLL_MODEL); $(call low_power_rtl,$(2),bank lib top); \
		echo $(LOW_POWER_SRAM_MODEL); echo $(2)/model/rob_ref.sv; echo $(2)/tb/rob_tb.sv; } > $$folder/files.f; \
	grep -q '/rtl/top/rob_top\.v$$' $$folder/files.f && test -f $(2)/tb/rob_tb.sv \
		|| { echo "$(1): no sources in $(2)"; exit 1; }; \
	passed=0; caught=0; broken=0; number=0; \
	while read -r arguments; do \
		number=$$((number + 1)); log=$$folder/run_$$number.log; \
		timeout $(LOW_POWER_BENCH_TIMEOUT) $(call simulate_check,$$folder/files.f,rob_tb,,$$arguments,$$log); \
		status=$$?; \
		if grep -q '^BENCH FAIL' $$log; then \
			caught=$$((caught + 1)); echo "$(1) $$arguments: $$(grep -m 1 '^BENCH FAIL' $$log)"; \
		elif [ $$status -eq 0 ] && [ "$$(grep -v '^$$' $$log | tail -1)" = "BENCH PASS" ]; then \
			passed=$$((passed + 1)); echo "$(1) $$arguments: BENCH PASS"; \
		else \
			broken=$$((broken + 1)); echo "$(1) $$arguments: no verdict, exit $$status (see $$log)"; \
		fi; \
	done < $$folder/runs.txt; \
	echo "$(1): $$passed of $$number runs passed, $$caught failed, $$broken without a verdict"; \
	echo "$$passed $$caught $$broken" > $$folder/verdict; }

low-power-bench-unread: $(CHECKS)/cells/kit_R.v $(LOW_POWER_BENCH_SOURCE)
	@$(call low_power_unread,unread_1.4,$(LOW_POWER_BENCH_SRC)); \
	[ "$$(cat $(LOW_POWER_BENCH)/unread_1.4/verdict)" = "$(LOW_POWER_UNREAD_RUNS) 0 0" ]

# A mutant of the 1.4 RTL that skips the read but does not forward the newest row must fail a run of the
# locked bench, and every run must give a verdict.
LOW_POWER_MUTANT := skip_four_apart

low-power-bench-unread-fails: $(CHECKS)/cells/kit_R.v $(LOW_POWER_BENCH_SOURCE)
	@$(call low_power_mutant_source,$(LOW_POWER_MUTANT),$(LOW_POWER_BENCH)/unread_mutant_src) || exit 1; \
	$(call low_power_unread,unread_mutant,$(LOW_POWER_BENCH)/unread_mutant_src); \
	read passed caught broken < $(LOW_POWER_BENCH)/unread_mutant/verdict; \
	if [ $$broken -ne 0 ]; then \
		echo "mutant: $$broken runs gave no verdict"; false; \
	elif [ $$caught -eq 0 ]; then \
		echo "mutant: every run passed the mutant"; false; \
	else \
		echo "mutant: caught by $$caught of $(LOW_POWER_UNREAD_RUNS) runs as expected"; \
	fi
