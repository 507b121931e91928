.PHONY: sources-unfixed report-cutoff-bench report-cutoff-bench-1.3 report-cutoff-bench-3.0 report-cutoff-bench-1.4 \
	report-cutoff-bench-unfixed report-cutoff-bench-unfixed-1.3 report-cutoff-bench-unfixed-3.0 report-cutoff-bench-unfixed-1.4 \
	report-cutoff-bench-uncut

# reports of a row's paths in turn, and APB writes cut off by apb_presetn
# The bench drives the top's ports only, so it runs on the RTL and on both levels' netlists, which take
# $(CELL_MODELS) in place of kit_R.v.
REPORT_CUTOFF_BENCH := build/fixes_bench
REPORT_CUTOFF_TIMEOUT ?= 300
REPORT_CUTOFF_MODELS = $(PLL_MODEL) $(SRAM_MODEL)
REPORT_CUTOFF_CASES := r1 r2 r3 r4 r5 r6 r7 r8 r9 r10 r11 r12 r13 r14 r15 r16 r17 r18 c1 c2 c3 c4 c5 c6 c7 c8 c9 c10 c11 c12 c13 c14 c15 c16

# the sources of releases 1.3, 3.0 and 1.4 without fixes/rtl.patch
UNFIXED := build/unfixed

sources-unfixed:
	$(MAKE) --no-print-directory DUPLICATE_ACK=$(UNFIXED)/duplicate_ack LOW_POWER=$(UNFIXED)/low_power DEEP=$(UNFIXED)/deep \
		DUPLICATE_ACK_PATCHES="duplicate_ack/rtl.patch duplicate_ack/bench.patch" \
		duplicate-ack-source low-power-source deep-source

# the findings that those sources must give: the word of path 1 in case r1 held behind the words of path 0, and the
# cut-off write of PLL_CONTROL in case c3 taken
REPORT_CUTOFF_REPORT_FINDING := ^FAIL case r1: the word of the path duplicate \([0-9]+, 1\) taken at cycle [0-9]+ came [0-9]+ cycles after it, over 16\*2\+[0-9]+\+24 = [0-9]+ \(m = 2, w = [0-9]+\)
REPORT_CUTOFF_CUTOFF_FINDING := ^FAIL case c3: PLL_CONTROL reads 00000001, so the cut-off write was taken; expected 00000000

# $(call report_cutoff_rtl,SOURCE_ROOT) lists the models and the sources of both levels.
report_cutoff_rtl = $(CHECKS)/cells/kit_R.v $(REPORT_CUTOFF_MODELS) $(call duplicate_ack_rtl,$(1))

# $(call report_cutoff_run,NAME,FILES,ARGUMENTS) runs the bench on one design and shows its result lines and run time. It
# passes only where the simulator exits 0, the log has one summary CHECK PASSED and a PASS line for every case, and
# no FAIL line.
report_cutoff_run = { log=$(REPORT_CUTOFF_BENCH)/$(1)/run.log; mkdir -p $(REPORT_CUTOFF_BENCH)/$(1); rm -f $$log; \
	start=$$SECONDS; \
	if $(call need,$(2) checks/report_cutoff_tb.sv); then \
		printf '%s\n' $(2) checks/report_cutoff_tb.sv > $(REPORT_CUTOFF_BENCH)/$(1)/files.f; \
		timeout $(REPORT_CUTOFF_TIMEOUT) $(call simulate_check,$(REPORT_CUTOFF_BENCH)/$(1)/files.f,report_cutoff_tb,,+level=$(1) $(3),$$log); \
		status=$$?; \
		grep -E '^(PASS|FAIL|CHECK)' $$log; \
		grep -q '^CHECK' $$log || echo "CHECK FAILED: no result in $$log (exit $$status)"; \
	else \
		status=1; \
	fi; \
	echo "$(1): $$((SECONDS - start)) s"; \
	passed=0; for case in $(REPORT_CUTOFF_CASES); do grep -qs "^PASS case $$case (" $$log && passed=$$((passed + 1)); done; \
	[ $$status -eq 0 ] && [ $$(grep -cs '^CHECK PASSED' $$log) -eq 1 ] && ! grep -qs '^FAIL' $$log \
		&& [ $$passed -eq $(words $(REPORT_CUTOFF_CASES)) ]; }

# $(call report_cutoff_fails,NAME,FILES) runs the bench on a design without the changes of fixes/rtl.patch, which
# must fail with both findings and the bench's own summary.
report_cutoff_fails = { out=$(REPORT_CUTOFF_BENCH)/$(1).out; log=$(REPORT_CUTOFF_BENCH)/$(1)/run.log; \
	mkdir -p $(REPORT_CUTOFF_BENCH); \
	if $(call report_cutoff_run,$(1),$(2)) > $$out 2>&1; then \
		echo "$(1): the bench passed a design without the changes (see $$out)"; false; \
	elif ! grep -q '^CHECK FAILED: $(1), [0-9]* of [0-9]* cases failed' $$log; then \
		echo "$(1): no summary from the bench (see $$out)"; false; \
	elif ! grep -qE '$(REPORT_CUTOFF_REPORT_FINDING)' $$log; then \
		echo "$(1): no finding of the word held behind path 0 in case r1 (see $$log)"; false; \
	elif ! grep -qE '$(REPORT_CUTOFF_CUTOFF_FINDING)' $$log; then \
		echo "$(1): no finding of the cut-off PLL_CONTROL write in case c3 (see $$log)"; false; \
	else \
		echo "$(1): failed as expected in $$(sed -n 's/^$(1): \([0-9]* s\)$$/\1/p' $$out), $$(grep -c '^FAIL case [0-9a-z]* (' $$out) cases failed: $$(sed -n 's/^FAIL case \([0-9a-z]*\) (.*/\1/p' $$out | paste -sd ',' - | sed 's/,/, /g')"; \
		grep -E '$(REPORT_CUTOFF_REPORT_FINDING)|$(REPORT_CUTOFF_CUTOFF_FINDING)' $$log; \
	fi; }

report-cutoff-bench-1.3: $(CHECKS)/cells/kit_R.v duplicate-ack-source
	@$(call report_cutoff_run,rtl_1.3,$(call report_cutoff_rtl,$(DUPLICATE_ACK_SRC)))

report-cutoff-bench-3.0: $(CHECKS)/cells/kit_R.v deep-source
	@$(call report_cutoff_run,rtl_3.0,$(call report_cutoff_rtl,$(DEEP_SRC)))

report-cutoff-bench-1.4: $(CHECKS)/cells/kit_R.v low-power-source
	@$(call report_cutoff_run,rtl_1.4,$(call report_cutoff_rtl,$(LOW_POWER_SRC)))

report-cutoff-bench: report-cutoff-bench-1.3 report-cutoff-bench-3.0 report-cutoff-bench-1.4

report-cutoff-bench-unfixed-1.3: $(CHECKS)/cells/kit_R.v sources-unfixed
	@$(call report_cutoff_fails,unfixed_1.3,$(call report_cutoff_rtl,$(UNFIXED)/duplicate_ack/src))

report-cutoff-bench-unfixed-3.0: $(CHECKS)/cells/kit_R.v sources-unfixed
	@$(call report_cutoff_fails,unfixed_3.0,$(call report_cutoff_rtl,$(UNFIXED)/deep/src))

report-cutoff-bench-unfixed-1.4: $(CHECKS)/cells/kit_R.v sources-unfixed
	@$(call report_cutoff_fails,unfixed_1.4,$(call report_cutoff_rtl,$(UNFIXED)/low_power/src))

report-cutoff-bench-unfixed: report-cutoff-bench-unfixed-1.3 report-cutoff-bench-unfixed-3.0 report-cutoff-bench-unfixed-1.4

# With apb_presetn held high, every cut-off write of the bench completes, and the checks of the PLL and mailbox
# cases must see each take effect. The report cases must still pass.
REPORT_CUTOFF_UNCUT_FINDINGS := '^FAIL case c3: apb_pready is 1 at edge C' \
	'^FAIL case c3: PLL_CONTROL reads 00000001, so the cut-off write was taken' \
	'^FAIL case c9: PLL_CONFIG reads 00000006, so the cut-off write was taken' \
	'^FAIL case c13: commands of bank [0-3] went from [0-9]+ to [0-9]+' \
	'^FAIL case c13: read_context of connection [0-9]+ returned [0-9a-f]+, the bench expects' \
	'^FAIL case c16: read_path of \([0-9]+, 0\) returned 00000000dead0000'

report-cutoff-bench-uncut: $(CHECKS)/cells/kit_R.v duplicate-ack-source
	@out=$(REPORT_CUTOFF_BENCH)/uncut_1.3.out; log=$(REPORT_CUTOFF_BENCH)/uncut_1.3/run.log; mkdir -p $(REPORT_CUTOFF_BENCH); \
	if $(call report_cutoff_run,uncut_1.3,$(call report_cutoff_rtl,$(DUPLICATE_ACK_SRC)),+uncut) > $$out 2>&1; then \
		echo "uncut_1.3: the bench passed with every cut-off write completed (see $$out)"; false; \
	elif ! grep -q '^CHECK FAILED: uncut_1.3, [0-9]* of [0-9]* cases failed' $$log; then \
		echo "uncut_1.3: no summary from the bench (see $$out)"; false; \
	elif grep -q '^FAIL case r' $$log; then \
		echo "uncut_1.3: a report case failed (see $$log)"; false; \
	else \
		missing=0; \
		for finding in $(REPORT_CUTOFF_UNCUT_FINDINGS); do \
			grep -qE "$$finding" $$log || { echo "uncut_1.3: no finding '$$finding' (see $$log)"; missing=1; }; \
		done; \
		test $$missing -eq 0 && echo "uncut_1.3: failed as expected, $$(grep -c '^FAIL case [0-9a-z]* (' $$out) cases failed: $$(sed -n 's/^FAIL case \([0-9a-z]*\) (.*/\1/p' $$out | paste -sd ',' - | sed 's/,/, /g')"; \
	fi

# the three products with the report order as it was before the hold was tied to a pending path above the one
# answered: the row held whatever is left of it, and the next report masked whatever its row. The bench must fail
# each with the finding of the .expect file.
.PHONY: report-cutoff-bench-unmended report-cutoff-bench-unmended-1.3 report-cutoff-bench-unmended-3.0 \
	report-cutoff-bench-unmended-1.4
REPORT_HOLD_UNMENDED := tests/cases/report_hold_unmended

# $(call report_cutoff_unmended,NAME,SOURCE_ROOT) runs the bench on a copy of SOURCE_ROOT with the unmended patch.
report_cutoff_unmended = { root=$(REPORT_CUTOFF_BENCH)/$(1); out=$$root.out; expect=$(REPORT_HOLD_UNMENDED).expect; \
	if ! [ -s $$expect ] || [ $$(grep -c '' $$expect) -ne 1 ]; then \
		echo "$(1): $$expect holds no one-line finding"; false; \
	elif ! { rm -rf $$root && mkdir -p $$root/src && cp -r $(2)/. $$root/src/; } \
		|| ! patch -s -p1 -d $$root/src --no-backup-if-mismatch < $(REPORT_HOLD_UNMENDED).patch > $$out 2>&1; then \
		echo "$(1): the patch does not apply (see $$out)"; false; \
	elif diff -rq $(2)/rtl $$root/src/rtl > /dev/null; then \
		echo "$(1): the patch changes no RTL file"; false; \
	elif $(call report_cutoff_run,$(1),$(call report_cutoff_rtl,$$root/src)) > $$out 2>&1; then \
		echo "$(1): the bench passed the unmended design (see $$out)"; false; \
	elif ! grep -q '^CHECK FAILED: $(1), [0-9]* of [0-9]* cases failed' $$root/run.log; then \
		echo "$(1): no summary from the bench (see $$out)"; false; \
	elif ! grep '^FAIL case ' $$root/run.log | grep -qE -- "$$(cat $$expect)"; then \
		echo "$(1): no FAIL line matches '$$(cat $$expect)' (see $$root/run.log)"; false; \
	else \
		echo "$(1): failed as expected, cases $$(sed -n 's/^FAIL case \([0-9a-z]*\) (.*/\1/p' $$root/run.log | paste -sd ',' - | sed 's/,/, /g')"; \
		grep '^FAIL case ' $$root/run.log | grep -E -m 1 -- "$$(cat $$expect)"; \
	fi; }

report-cutoff-bench-unmended-1.3: $(CHECKS)/cells/kit_R.v duplicate-ack-source
	@$(call report_cutoff_unmended,unmended_1.3,$(DUPLICATE_ACK_SRC))

report-cutoff-bench-unmended-3.0: $(CHECKS)/cells/kit_R.v deep-source
	@$(call report_cutoff_unmended,unmended_3.0,$(DEEP_SRC))

report-cutoff-bench-unmended-1.4: $(CHECKS)/cells/kit_R.v low-power-source
	@$(call report_cutoff_unmended,unmended_1.4,$(LOW_POWER_SRC))

report-cutoff-bench-unmended: report-cutoff-bench-unmended-1.3 report-cutoff-bench-unmended-3.0 report-cutoff-bench-unmended-1.4

# the synthesized and final netlists of both levels, each product on its own
.PHONY: report-cutoff-bench-netlist report-cutoff-bench-synth-1.3 report-cutoff-bench-netlist-1.3 \
	report-cutoff-bench-netlist-3.0 report-cutoff-bench-netlist-1.4

report-cutoff-bench-synth-1.3: $(CELL_MODELS)
	@$(call report_cutoff_run,synth_1.3,$(CELL_MODELS) $(REPORT_CUTOFF_MODELS) \
		$(DUPLICATE_ACK_BANK)/synth/rob_bank.v $(DUPLICATE_ACK_TOP)/synth/rob_top.v)

report-cutoff-bench-netlist-1.3: $(CELL_MODELS)
	@$(call report_cutoff_run,final_1.3,$(CELL_MODELS) $(REPORT_CUTOFF_MODELS) \
		$(DUPLICATE_ACK_BANK)/6_final.logic.v $(DUPLICATE_ACK_TOP)/6_final.logic.v)

report-cutoff-bench-netlist-3.0: $(CELL_MODELS)
	@$(call report_cutoff_run,final_3.0,$(CELL_MODELS) $(REPORT_CUTOFF_MODELS) \
		$(DEEP_BANK)/6_final.logic.v $(DEEP_TOP)/6_final.logic.v)

report-cutoff-bench-netlist-1.4: $(CELL_MODELS)
	@$(call report_cutoff_run,final_1.4,$(CELL_MODELS) $(REPORT_CUTOFF_MODELS) \
		$(LOW_POWER_BANK)/6_final.logic.v $(LOW_POWER_TOP)/6_final.logic.v)

report-cutoff-bench-netlist: report-cutoff-bench-synth-1.3 report-cutoff-bench-netlist-1.3 report-cutoff-bench-netlist-3.0 \
	report-cutoff-bench-netlist-1.4

# mutants of the report order on the 1.3 sources: sign-off's survivor that inverts one match of the
# answered path, the mask left off, the row not held, the row held on the flag alone, the mask on a
# report of any row, the flag set after every report and the hold taking the answered path 2 as above,
# each of which the bench must fail with the one-line finding of its .expect file
.PHONY: report-cutoff-bench-mutants
REPORT_CUTOFF_MUTANT_CASES := tests/cases/report_cutoff_mutants

# $(call report_cutoff_mutant,NAME) runs the bench on the mutant NAME and shows one line.
report_cutoff_mutant = { root=$(REPORT_CUTOFF_BENCH)/mutant_$(1); out=$$root.out; expect=$(REPORT_CUTOFF_MUTANT_CASES)/$(1).expect; \
	if ! [ -s $$expect ] || [ $$(grep -c '' $$expect) -ne 1 ]; then \
		echo "mutant_$(1): $$expect holds no one-line finding"; false; \
	elif ! { rm -rf $$root && mkdir -p $$root/src && cp -r $(DUPLICATE_ACK_SRC)/. $$root/src/; } \
		|| ! patch -s -p1 -d $$root/src --no-backup-if-mismatch < $(REPORT_CUTOFF_MUTANT_CASES)/$(1).patch > $$out 2>&1; then \
		echo "mutant_$(1): the patch does not apply (see $$out)"; false; \
	elif diff -rq $(DUPLICATE_ACK_SRC)/rtl $$root/src/rtl > /dev/null; then \
		echo "mutant_$(1): the patch changes no RTL file"; false; \
	elif $(call report_cutoff_run,mutant_$(1),$(call report_cutoff_rtl,$$root/src)) > $$out 2>&1; then \
		echo "mutant_$(1): the bench passed the mutant (see $$out)"; false; \
	elif ! grep -q '^CHECK FAILED: mutant_$(1), [0-9]* of [0-9]* cases failed' $$root/run.log; then \
		echo "mutant_$(1): no summary from the bench (see $$out)"; false; \
	elif ! grep '^FAIL case ' $$root/run.log | grep -qE -- "$$(cat $$expect)"; then \
		echo "mutant_$(1): no FAIL line matches '$$(cat $$expect)' (see $$root/run.log)"; false; \
	else \
		echo "mutant_$(1): failed as expected, cases $$(sed -n 's/^FAIL case \([0-9a-z]*\) (.*/\1/p' $$root/run.log | paste -sd ',' - | sed 's/,/, /g')"; \
		grep '^FAIL case ' $$root/run.log | grep -E -m 1 -- "$$(cat $$expect)"; \
	fi; }

report-cutoff-bench-mutants: $(CHECKS)/cells/kit_R.v duplicate-ack-source
	@failed=0; names="$(sort $(basename $(notdir $(wildcard $(REPORT_CUTOFF_MUTANT_CASES)/*.patch))))"; \
	test -n "$$names" || { echo "mutants: no patch in $(REPORT_CUTOFF_MUTANT_CASES)"; failed=1; }; \
	$(foreach name,$(sort $(basename $(notdir $(wildcard $(REPORT_CUTOFF_MUTANT_CASES)/*.patch)))),$(call report_cutoff_mutant,$(name)) || failed=1;) \
	test $$failed -eq 0
