.PHONY: duplicate-ack-bench duplicate-ack-bench-synth duplicate-ack-bench-netlist duplicate-ack-bench-1.2 \
	duplicate-ack-bench-bound-fails duplicate-ack-bench-mutants duplicate-ack-bench-mutants-fails

# acknowledgment of path duplicates, release 1.3
# The bench drives the top's ports only, so it runs on the RTL and on both levels' netlists. Final
# netlists are taken without fill, tap and decap cells, which have no simulation models in the kit.
DUPLICATE_ACK_BENCH := build/duplicate_ack_bench
DUPLICATE_ACK_TIMEOUT ?= 600
DUPLICATE_ACK_MODELS = $(PLL_MODEL) $(SRAM_MODEL)
DUPLICATE_ACK_CASES := 1 2 3 4 5 6 7 8 8b 8c 9 10

# the finding that release 1.2 must give
DUPLICATE_ACK_FINDING := FAIL case 1: no acknowledgment word for the path duplicate

# $(call duplicate_ack_rtl,SOURCE_ROOT) lists the sources of both levels and the revision byte.
duplicate_ack_rtl = $(sort $(addprefix $(1)/,$(BANK_RTL) $(TOP_RTL) rtl/lib/rob_revision_bit.v))

# $(call duplicate_ack_run,NAME,FILES,ARGUMENTS) runs the bench on one design and shows its result lines. It
# passes only where the simulator exits 0, the log has the summary CHECK PASSED and a PASS line for every
# case, and no FAIL line.
duplicate_ack_run = { log=$(DUPLICATE_ACK_BENCH)/$(1)/run.log; mkdir -p $(DUPLICATE_ACK_BENCH)/$(1); rm -f $$log; \
	if $(call need,$(2)); then \
		printf '%s\n' $(2) checks/duplicate_ack_tb.sv > $(DUPLICATE_ACK_BENCH)/$(1)/files.f; \
		timeout $(DUPLICATE_ACK_TIMEOUT) $(call simulate_check,$(DUPLICATE_ACK_BENCH)/$(1)/files.f,duplicate_ack_tb,,+level=$(1) $(3),$$log); \
		status=$$?; \
		grep -E '^(PASS|FAIL|CHECK)' $$log; \
		grep -q '^CHECK' $$log || echo "CHECK FAILED: no result in $$log (exit $$status)"; \
	else \
		status=1; \
	fi; \
	passed=0; for case in $(DUPLICATE_ACK_CASES); do grep -qs "^PASS case $$case (" $$log && passed=$$((passed + 1)); done; \
	[ $$status -eq 0 ] && [ $$(grep -cs '^CHECK PASSED' $$log) -eq 1 ] && ! grep -qs '^FAIL' $$log \
		&& [ $$passed -eq $(words $(DUPLICATE_ACK_CASES)) ]; }

# $(call duplicate_ack_fails,NAME,FILES) runs the bench on a design without the 1.3 rule, which must fail
# with the lost-word finding of case 1 and the bench's own summary.
duplicate_ack_fails = { out=$(DUPLICATE_ACK_BENCH)/$(1).out; mkdir -p $(DUPLICATE_ACK_BENCH); \
	if $(call duplicate_ack_run,$(1),$(2)) > $$out 2>&1; then \
		echo "$(1): the bench passed a design without the 1.3 rule (see $$out)"; false; \
	elif grep -qF '$(DUPLICATE_ACK_FINDING)' $(DUPLICATE_ACK_BENCH)/$(1)/run.log \
		&& grep -q '^CHECK FAILED: $(1), [0-9]* of [0-9]* cases failed' $(DUPLICATE_ACK_BENCH)/$(1)/run.log; then \
		echo "$(1): failed as expected, $$(grep -c '^FAIL case [0-9a-z]* (' $$out) cases failed: $$(sed -n 's/^\(FAIL case [0-9a-z]*\) (.*/\1/p' $$out | paste -sd ',' - | sed 's/,/, /g')"; \
	else \
		echo "$(1): no finding '$(DUPLICATE_ACK_FINDING)' with the bench's summary (see $$out)"; false; \
	fi; }

DUPLICATE_ACK_RTL_FILES = $(CHECKS)/cells/kit_R.v $(DUPLICATE_ACK_MODELS) $(call duplicate_ack_rtl,$(DUPLICATE_ACK_SRC))

duplicate-ack-bench: $(CHECKS)/cells/kit_R.v duplicate-ack-source
	@$(call duplicate_ack_run,rtl_1.3,$(DUPLICATE_ACK_RTL_FILES))

duplicate-ack-bench-synth: $(CELL_MODELS)
	@$(call duplicate_ack_run,synth_1.3,$(CELL_MODELS) $(DUPLICATE_ACK_MODELS) \
		$(DUPLICATE_ACK_BANK)/synth/rob_bank.v $(DUPLICATE_ACK_TOP)/synth/rob_top.v)

duplicate-ack-bench-netlist: $(CELL_MODELS)
	@$(call duplicate_ack_run,final_1.3,$(CELL_MODELS) $(DUPLICATE_ACK_MODELS) \
		$(DUPLICATE_ACK_BANK)/6_final.logic.v $(DUPLICATE_ACK_TOP)/6_final.logic.v)

# release 1.2 makes no word for a path duplicate, on its RTL and on its final netlists
duplicate-ack-bench-1.2: $(CELL_MODELS) spares-source
	@failed=0; \
	$(call duplicate_ack_fails,rtl_1.2,$(CHECKS)/cells/kit_R.v $(DUPLICATE_ACK_MODELS) $(call duplicate_ack_rtl,$(SPARES_SRC))) \
		|| failed=1; \
	$(call duplicate_ack_fails,final_1.2,$(CELL_MODELS) $(DUPLICATE_ACK_MODELS) $(FULL_BANK)/6_final.logic.v \
		$(FULL_TOP)/6_final.logic.v) || failed=1; \
	test $$failed -eq 0

# A judged bound 40 cycles lower must fail case 8b, whose word of row 60 is answered behind ten later rows,
# and must give no finding other than the bound's.
DUPLICATE_ACK_SLACK := -40
DUPLICATE_ACK_BOUND_FINDING := ^FAIL case 8b: the word of the path duplicate \(240, 0\) .* over 16\*m\+w\+24$(DUPLICATE_ACK_SLACK) = .* = -?[0-9]+ \(m = [0-9]+, w = [0-9]+\)
duplicate-ack-bench-bound-fails: $(CHECKS)/cells/kit_R.v duplicate-ack-source
	@out=$(DUPLICATE_ACK_BENCH)/bound_1.3.out; log=$(DUPLICATE_ACK_BENCH)/bound_1.3/run.log; mkdir -p $(DUPLICATE_ACK_BENCH); \
	if $(call duplicate_ack_run,bound_1.3,$(DUPLICATE_ACK_RTL_FILES),+bound_slack=$(DUPLICATE_ACK_SLACK)) > $$out 2>&1; then \
		echo "bound_1.3: the bench passed with the bound $(DUPLICATE_ACK_SLACK) cycles off (see $$out)"; false; \
	elif ! grep -q '^CHECK FAILED: bound_1.3, [0-9]* of [0-9]* cases failed' $$log; then \
		echo "bound_1.3: no summary from the bench (see $$out)"; false; \
	elif ! grep -qE '$(DUPLICATE_ACK_BOUND_FINDING)' $$log; then \
		echo "bound_1.3: no bound finding for the duplicate of row 60 in case 8b (see $$log)"; false; \
	elif grep -E '^FAIL case [0-9a-z]+: ' $$log | grep -qvE ' over 16\*m\+w\+24$(DUPLICATE_ACK_SLACK) = '; then \
		echo "bound_1.3: findings other than the bound's (see $$log)"; false; \
	else \
		echo "bound_1.3: failed as expected with $$(grep -cE ' over 16\*m\+w\+24$(DUPLICATE_ACK_SLACK) = ' $$log) bound findings shown"; \
		grep -E '$(DUPLICATE_ACK_BOUND_FINDING)' $$log; \
	fi

# RTL mutants of release 1.3
# Each NAME.patch of a case folder applies to a copy of the 1.3 sources, and the bench must fail on the copy
# with a FAIL line that matches the one-line extended expression in NAME.expect. The bench holds 16
# characters of its level, so NAME has at most nine.
DUPLICATE_ACK_MUTANT_CASES := tests/cases/duplicate_ack_mutants

# $(call duplicate_ack_mutant_names,FOLDER)
duplicate_ack_mutant_names = $(sort $(basename $(notdir $(wildcard $(1)/*.patch))))

# $(call duplicate_ack_mutant,NAME,FOLDER) runs the bench on the mutant NAME of FOLDER and shows one line.
duplicate_ack_mutant = { root=$(DUPLICATE_ACK_BENCH)/mutant_$(1); out=$$root.out; expect=$(2)/$(1).expect; \
	if [ $$(printf '%s' '$(1)' | wc -c) -gt 9 ]; then \
		echo "mutant_$(1): the name is longer than the nine characters that the bench's level leaves"; false; \
	elif ! [ -s $$expect ] || [ $$(grep -c '' $$expect) -ne 1 ] || ! grep -q . $$expect; then \
		echo "mutant_$(1): $$expect holds no one-line finding"; false; \
	elif ! { rm -rf $$root && mkdir -p $$root/src && cp -r $(DUPLICATE_ACK_SRC)/. $$root/src/; } \
		|| ! patch -s -p1 -d $$root/src --no-backup-if-mismatch < $(2)/$(1).patch > $$out 2>&1; then \
		echo "mutant_$(1): $(2)/$(1).patch does not apply (see $$out)"; false; \
	elif diff -rq $(DUPLICATE_ACK_SRC)/rtl $$root/src/rtl > /dev/null; then \
		echo "mutant_$(1): $(2)/$(1).patch changes no RTL file"; false; \
	else \
		start=$$SECONDS; \
		if $(call duplicate_ack_run,mutant_$(1),$(CHECKS)/cells/kit_R.v $(DUPLICATE_ACK_MODELS) \
			$(call duplicate_ack_rtl,$$root/src)) > $$out 2>&1; then \
			echo "mutant_$(1): the bench passed the mutant in $$((SECONDS - start)) s (see $$out)"; false; \
		elif ! grep -q '^CHECK FAILED: mutant_$(1), [0-9]* of [0-9]* cases failed' $$root/run.log; then \
			echo "mutant_$(1): no summary from the bench in $$((SECONDS - start)) s (see $$out)"; false; \
		elif ! grep '^FAIL case ' $$root/run.log | grep -qE -- "$$(cat $$expect)"; then \
			echo "mutant_$(1): no FAIL line matches '$$(cat $$expect)' (see $$root/run.log)"; false; \
		else \
			echo "mutant_$(1): failed as expected in $$((SECONDS - start)) s, $$(sed -n 's/^CHECK FAILED: [^,]*, \([0-9]* of [0-9]*\) cases failed.*/\1/p' $$root/run.log) cases failed ($$(sed -n 's/^FAIL case \([0-9a-z]*\) (.*/\1/p' $$root/run.log | paste -sd ',' - | sed 's/,/, /g')), $$(grep '^FAIL case ' $$root/run.log | grep -E -m 1 -- "$$(cat $$expect)")"; \
		fi; \
	fi; }

# $(call duplicate_ack_mutants,FOLDER) runs every mutant of FOLDER, which must hold at least one.
duplicate_ack_mutants = { failed=0; \
	if ! [ -d $(1) ]; then \
		echo "mutants: no folder $(1)"; failed=1; \
	elif [ -z "$(call duplicate_ack_mutant_names,$(1))" ]; then \
		echo "mutants: no patch in $(1)"; failed=1; \
	fi; \
	for finding in $(wildcard $(1)/*.expect); do \
		[ -f $${finding%.expect}.patch ] || { echo "mutants: $$finding has no patch"; failed=1; }; \
	done; \
	$(foreach name,$(call duplicate_ack_mutant_names,$(1)),$(call duplicate_ack_mutant,$(name),$(1)) || failed=1;) \
	test $$failed -eq 0; }

duplicate-ack-bench-mutants: $(CHECKS)/cells/kit_R.v duplicate-ack-source
	@$(call duplicate_ack_mutants,$(DUPLICATE_ACK_MUTANT_CASES))

# a patch that changes a comment alone must pass the bench, and so fail the mutant recipe
duplicate-ack-bench-mutants-fails: $(CHECKS)/cells/kit_R.v duplicate-ack-source
	@mkdir -p $(DUPLICATE_ACK_BENCH)
	@if $(call duplicate_ack_mutants,tests/cases/duplicate_ack_mutant_comment_only) \
		> $(DUPLICATE_ACK_BENCH)/mutant_comment_only.line 2>&1; then \
		cat $(DUPLICATE_ACK_BENCH)/mutant_comment_only.line; echo "the mutant recipe passed a patch that changes no logic"; false; \
	elif grep -q 'the bench passed the mutant' $(DUPLICATE_ACK_BENCH)/mutant_comment_only.line; then \
		cat $(DUPLICATE_ACK_BENCH)/mutant_comment_only.line; echo "the mutant recipe failed as expected"; \
	else \
		cat $(DUPLICATE_ACK_BENCH)/mutant_comment_only.line; echo "the mutant recipe failed without running the bench"; false; \
	fi

# sign-off's function checks of both 1.3 levels on their RTL, each in a folder of its own
.PHONY: duplicate-ack-signoff-function-bank duplicate-ack-signoff-function-top

duplicate-ack-signoff-function-bank: duplicate-ack-source
	signoff run signoff/rob_bank_duplicate_ack.toml --only lock,design,bench,coverage,mutants \
		--out build/signoff_rtl/rob_bank_duplicate_ack

duplicate-ack-signoff-function-top: duplicate-ack-source
	signoff run signoff/rob_top_duplicate_ack.toml --only lock,design,bench,coverage,mutants \
		--out build/signoff_rtl/rob_top_duplicate_ack
