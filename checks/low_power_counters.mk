.PHONY: low-power-counters-deposit low-power-counters-deposit-netlist low-power-mailbox-idle low-power-mailbox-idle-fails \
	low-power-mailbox-idle-survivor

# deposit bench of the counters, release 1.4
# The bench of the 1.4 copy runs on the 1.4 RTL and on copies with the sign-off mutants of the counters that
# no sign-off run reaches. The RTL must pass, and each mutant must fail on a counter read. The bench patch
# leaves this bench at ID 0x524F4203, so every run is told the 1.4 value.
LOW_POWER_COUNTERS := build/low_power_counters
LOW_POWER_COUNTERS_TIMEOUT ?= 900
LOW_POWER_COUNTERS_ID := 524F4204
LOW_POWER_COUNTERS_MODELS = $(CHECKS)/cells/kit_R.v $(PLL_MODEL) $(SRAM_MODEL)
LOW_POWER_COUNTERS_BENCH = $(LOW_POWER_SRC)/model/rob_ref.sv $(LOW_POWER_SRC)/tb/rob_counters_tb.sv
LOW_POWER_COUNTERS_MUTANT_CASES ?= tests/cases/counters_mutants

# $(call low_power_counters_run,FOLDER,SOURCE_ROOT) runs the deposit bench on the RTL of SOURCE_ROOT and leaves
# the simulator's exit status in status.
low_power_counters_run = { mkdir -p $(1); rm -f $(1)/run.log; \
	printf '%s\n' $(LOW_POWER_COUNTERS_MODELS) $(call duplicate_ack_rtl,$(2)) $(LOW_POWER_COUNTERS_BENCH) > $(1)/files.f; \
	timeout $(LOW_POWER_COUNTERS_TIMEOUT) \
		$(call simulate_check,$(1)/files.f,rob_counters_tb,,+id=$(LOW_POWER_COUNTERS_ID),$(1)/run.log); \
	status=$$?; }

# $(call low_power_counters_mutant,NAME) runs the deposit bench on the mutant NAME and shows one line.
low_power_counters_mutant = { root=$(LOW_POWER_COUNTERS)/mutant_$(1); \
	if ! { rm -rf $$root && mkdir -p $$root/src && cp -r $(LOW_POWER_SRC)/rtl $$root/src/; } \
		|| ! patch -s -p1 -d $$root/src --no-backup-if-mismatch < $(LOW_POWER_COUNTERS_MUTANT_CASES)/$(1).patch \
			> $$root/patch.out 2>&1; then \
		echo "$(1): $(LOW_POWER_COUNTERS_MUTANT_CASES)/$(1).patch does not apply (see $$root/patch.out)"; false; \
	elif diff -rq $(LOW_POWER_SRC)/rtl $$root/src/rtl > /dev/null; then \
		echo "$(1): $(LOW_POWER_COUNTERS_MUTANT_CASES)/$(1).patch changes no RTL file"; false; \
	else \
		$(call low_power_counters_run,$$root/run,$$root/src); \
		if [ $$status -eq 0 ] && tail -n 1 $$root/run/run.log | grep -q '^COUNTERS PASS'; then \
			echo "$(1): MISSED by the deposit bench (see $$root/run/run.log)"; false; \
		elif [ $$status -eq 124 ]; then \
			echo "$(1): no verdict, timed out after $(LOW_POWER_COUNTERS_TIMEOUT) s (see $$root/run/run.log)"; false; \
		elif tail -n 1 $$root/run/run.log | grep -qE '^COUNTERS FAIL [0-9]+ of [0-9]+ reads' \
			&& grep -q '^FAIL read bank' $$root/run/run.log && ! grep -q '^FAIL read ID' $$root/run/run.log; then \
			echo "$(1): caught, $$(tail -n 1 $$root/run/run.log), $$(grep -m 1 '^FAIL read bank' $$root/run/run.log)"; \
		else \
			echo "$(1): failed without a counter read, exit $$status (see $$root/run/run.log)"; false; \
		fi; \
	fi; }

low-power-counters-deposit: $(CHECKS)/cells/kit_R.v low-power-source
	@failed=0; folder=$(LOW_POWER_COUNTERS)/rtl_1.4; \
	$(call low_power_counters_run,$$folder,$(LOW_POWER_SRC)); \
	if [ $$status -eq 0 ] && tail -n 1 $$folder/run.log | grep -q '^COUNTERS PASS'; then \
		echo "rtl_1.4: $$(tail -n 1 $$folder/run.log)"; \
	elif [ $$status -eq 124 ]; then \
		echo "rtl_1.4: no verdict, timed out after $(LOW_POWER_COUNTERS_TIMEOUT) s (see $$folder/run.log)"; failed=1; \
	else \
		echo "rtl_1.4: no COUNTERS PASS, exit $$status (see $$folder/run.log)"; failed=1; \
	fi; \
	if [ -z "$(wildcard $(LOW_POWER_COUNTERS_MUTANT_CASES)/*.patch)" ]; then \
		echo "mutants: no patch in $(LOW_POWER_COUNTERS_MUTANT_CASES)"; failed=1; \
	fi; \
	$(foreach name,$(basename $(notdir $(wildcard $(LOW_POWER_COUNTERS_MUTANT_CASES)/*.patch))),$(call low_power_counters_mutant,$(name)) || failed=1;) \
	test $$failed -eq 0

# The same bench on the final 1.4 bank netlist with the 1.4 top's RTL. Tap, fill and decap cells have no
# model, so they are left out of the copy, and the deposit module is written from the copy.
LOW_POWER_COUNTERS_NETLIST ?= $(LOW_POWER_BANK)/6_final.v

low-power-counters-deposit-netlist: $(CELL_MODELS) low-power-source
	@folder=$(LOW_POWER_COUNTERS)/netlist_1.4; rm -rf $$folder; mkdir -p $$folder; \
	if ! { $(call need,$(LOW_POWER_COUNTERS_NETLIST) $(LOW_POWER_SRC)/tb/rob_counters_deposit.awk); }; then \
		echo "netlist_1.4: no run"; false; \
	elif ! grep -vE '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL) [^ ]+ \(\);$$' $(LOW_POWER_COUNTERS_NETLIST) \
			> $$folder/rob_bank.v \
		|| ! awk -f $(LOW_POWER_SRC)/tb/rob_counters_deposit.awk $$folder/rob_bank.v > $$folder/deposit.sv 2> $$folder/deposit.out; then \
		echo "netlist_1.4: no deposit module for $(LOW_POWER_COUNTERS_NETLIST) (see $$folder/deposit.out)"; false; \
	else \
		printf '%s\n' $(CELL_MODELS) $(PLL_MODEL) $(SRAM_MODEL) $(LOW_POWER_TOP_RTL) $$folder/rob_bank.v $$folder/deposit.sv \
			$(LOW_POWER_COUNTERS_BENCH) > $$folder/files.f; \
		timeout $(LOW_POWER_COUNTERS_TIMEOUT) $(call simulate_check,$$folder/files.f,rob_counters_tb,COUNTERS_NETLIST,+id=$(LOW_POWER_COUNTERS_ID),$$folder/run.log); \
		status=$$?; \
		if [ $$status -eq 0 ] && tail -n 1 $$folder/run.log | grep -q '^COUNTERS PASS'; then \
			echo "netlist_1.4: $$(tail -n 1 $$folder/run.log)"; \
		elif [ $$status -eq 124 ]; then \
			echo "netlist_1.4: no verdict, timed out after $(LOW_POWER_COUNTERS_TIMEOUT) s (see $$folder/run.log)"; false; \
		else \
			echo "netlist_1.4: no COUNTERS PASS, exit $$status, $$(tail -n 1 $$folder/run.log) (see $$folder/run.log)"; false; \
		fi; \
	fi

# mailbox busy and abort around a command in flight, release 1.4
# The bench drives the top at its ports and judges STATUS, MBX_RESULT, pslverr and the bank's commands
# counter around commands, report slots, APB resets, a close at stalled outputs and core resets, at
# 800 and 400 MHz. A run passes only where the simulator exits 0 and the log has the summary CHECK
# PASSED, a PASS line for every case and no FAIL line.
LOW_POWER_MAILBOX := build/low_power_mailbox
LOW_POWER_MAILBOX_TIMEOUT ?= 900
LOW_POWER_MAILBOX_BENCH := checks/low_power/mailbox_idle_tb.sv
LOW_POWER_MAILBOX_CASES := commands_8 report_slot_8 apb_reset_8 close_drain_8 core_reset_8 commands_7 commands_6 \
	commands_5 commands_4 report_slot_4 apb_reset_4 close_drain_4 core_reset_4
LOW_POWER_MAILBOX_PATCHES := tests/cases/low_power_mailbox_idle

# $(call low_power_mailbox_run,NAME,SOURCE_ROOT) runs the bench on the RTL of SOURCE_ROOT in a folder NAME and
# shows its result lines.
low_power_mailbox_run = { folder=$(LOW_POWER_MAILBOX)/$(1); log=$$folder/run.log; rm -rf $$folder; mkdir -p $$folder; \
	if $(call need,$(call duplicate_ack_rtl,$(2)) $(LOW_POWER_MAILBOX_BENCH)); then \
		printf '%s\n' $(CHECKS)/cells/kit_R.v $(PLL_MODEL) $(SRAM_MODEL) $(call duplicate_ack_rtl,$(2)) \
			$(LOW_POWER_MAILBOX_BENCH) > $$folder/files.f; \
		timeout $(LOW_POWER_MAILBOX_TIMEOUT) $(call simulate_check,$$folder/files.f,mailbox_idle_tb,,+level=$(1),$$log); \
		status=$$?; \
		grep -E '^(PASS|FAIL|FIGURE|CHECK)' $$log; \
		[ $$status -ne 124 ] || echo "CHECK FAILED: $(1) timed out after $(LOW_POWER_MAILBOX_TIMEOUT) s"; \
		grep -q '^CHECK' $$log || echo "CHECK FAILED: no result in $$log (exit $$status)"; \
	else \
		status=1; \
	fi; \
	passed=0; for name in $(LOW_POWER_MAILBOX_CASES); do grep -qs "^PASS case $$name (" $$log && passed=$$((passed + 1)); done; \
	[ $$status -eq 0 ] && [ $$(grep -cs '^CHECK PASSED' $$log) -eq 1 ] && ! grep -qs '^FAIL' $$log \
		&& [ $$passed -eq $(words $(LOW_POWER_MAILBOX_CASES)) ]; }

# $(call low_power_mailbox_source,PATCH,FOLDER) copies the 1.4 RTL to FOLDER and applies PATCH.
low_power_mailbox_source = { if ! { rm -rf $(2) && mkdir -p $(2) && cp -r $(LOW_POWER_SRC)/rtl $(2)/; }; then \
		echo "$(1): no sources in $(LOW_POWER_SRC)"; false; \
	elif ! patch -s -p1 -d $(2) --no-backup-if-mismatch < $(1) > $(2).patch.out 2>&1; then \
		echo "$(1) does not apply (see $(2).patch.out)"; false; \
	elif diff -rq $(LOW_POWER_SRC)/rtl $(2)/rtl > /dev/null; then \
		echo "$(1) changes no RTL file"; false; \
	fi; }

low-power-mailbox-idle: $(CHECKS)/cells/kit_R.v low-power-source
	@$(call low_power_mailbox_run,rtl_1.4,$(LOW_POWER_SRC))

# Each NAME.patch of the case folder that has a NAME.expect is a bad input. The bench must fail on the 1.4
# RTL with the patch, with a FAIL line that matches the one-line extended expression in NAME.expect.
LOW_POWER_MAILBOX_BAD = $(sort $(basename $(notdir $(wildcard $(LOW_POWER_MAILBOX_PATCHES)/*.expect))))

# $(call low_power_mailbox_bad,NAME) shows one line.
low_power_mailbox_bad = { expect=$(LOW_POWER_MAILBOX_PATCHES)/$(1).expect; out=$(LOW_POWER_MAILBOX)/$(1).out; \
	log=$(LOW_POWER_MAILBOX)/$(1)/run.log; \
	if [ $$(grep -c '' $$expect) -ne 1 ] || ! grep -q . $$expect; then \
		echo "$(1): $$expect holds no one-line finding"; false; \
	elif ! $(call low_power_mailbox_source,$(LOW_POWER_MAILBOX_PATCHES)/$(1).patch,$(LOW_POWER_MAILBOX)/$(1)_src); then \
		false; \
	elif $(call low_power_mailbox_run,$(1),$(LOW_POWER_MAILBOX)/$(1)_src) > $$out 2>&1; then \
		echo "$(1): the bench passed the patch (see $$out)"; false; \
	elif ! grep -q '^CHECK FAILED: $(1), ' $$log; then \
		echo "$(1): no summary from the bench (see $$out)"; false; \
	elif ! grep -qE -- "$$(cat $$expect)" $$log; then \
		echo "$(1): no finding matches '$$(cat $$expect)' (see $$log)"; false; \
	else \
		echo "$(1): failed as expected, $$(grep -m 1 -E -- "$$(cat $$expect)" $$log)"; \
	fi; }

low-power-mailbox-idle-fails: $(CHECKS)/cells/kit_R.v low-power-source
	@mkdir -p $(LOW_POWER_MAILBOX); failed=0; \
	[ -n "$(LOW_POWER_MAILBOX_BAD)" ] || { echo "bad inputs: no .expect in $(LOW_POWER_MAILBOX_PATCHES)"; failed=1; }; \
	$(foreach name,$(LOW_POWER_MAILBOX_BAD),$(call low_power_mailbox_bad,$(name)) || failed=1;) \
	test $$failed -eq 0

# Sign-off's survivor of the mailbox's idle flag, with the term |pending_next stuck at 0, sets the flag in
# the cycles in which a command waits for the crossbar. The first of them ends before the second rising
# apb_clk edge after the request leaves, because core_clk runs at least four times as fast as apb_clk.
# A second one, where a report slot holds the command, only delays core_idle in the APB domain by one
# cycle while the request already holds busy. The interface defines nothing that this changes, so the
# recipe shows the run instead of a finding. The bench must pass both RTLs with the same trace (every APB
# access with its apb_clk cycle, data and pslverr, and every output word), the 1.4 RTL must never set the
# flag with a command pending, and the mutant must.
LOW_POWER_MAILBOX_SURVIVOR ?= $(LOW_POWER_MAILBOX_PATCHES)/mutant.patch

# the counts of the bench's FIGURE line: cycles with the flag set and a command pending, and apb_clk edges
low_power_mailbox_figure = sed -n 's/^FIGURE mailbox: .* pending, \([0-9]*\) of them with the idle flag set, \([0-9]*\) apb_clk edges.*/\1 \2/p' $(1)

low-power-mailbox-idle-survivor: $(CHECKS)/cells/kit_R.v low-power-source
	@mkdir -p $(LOW_POWER_MAILBOX); \
	$(call low_power_mailbox_source,$(LOW_POWER_MAILBOX_SURVIVOR),$(LOW_POWER_MAILBOX)/survivor_src) || exit 1; \
	if ! $(call low_power_mailbox_run,rtl_1.4,$(LOW_POWER_SRC)) > $(LOW_POWER_MAILBOX)/rtl_1.4.out 2>&1; then \
		cat $(LOW_POWER_MAILBOX)/rtl_1.4.out; echo "survivor: the bench fails the 1.4 RTL"; exit 1; \
	fi; \
	if ! $(call low_power_mailbox_run,survivor,$(LOW_POWER_MAILBOX)/survivor_src) > $(LOW_POWER_MAILBOX)/survivor.out 2>&1; then \
		cat $(LOW_POWER_MAILBOX)/survivor.out; echo "survivor: the bench fails $(LOW_POWER_MAILBOX_SURVIVOR), so it needs a finding"; exit 1; \
	fi; \
	for name in rtl_1.4 survivor; do \
		grep '^TRACE' $(LOW_POWER_MAILBOX)/$$name/run.log > $(LOW_POWER_MAILBOX)/$$name.trace; \
		grep '^PROBE' $(LOW_POWER_MAILBOX)/$$name/run.log > $(LOW_POWER_MAILBOX)/$$name.probe; \
	done; \
	read rtl_cycles rtl_samples <<< "$$($(call low_power_mailbox_figure,$(LOW_POWER_MAILBOX)/rtl_1.4/run.log))"; \
	read cycles samples <<< "$$($(call low_power_mailbox_figure,$(LOW_POWER_MAILBOX)/survivor/run.log))"; \
	if ! [ -s $(LOW_POWER_MAILBOX)/rtl_1.4.trace ]; then \
		echo "survivor: no trace in $(LOW_POWER_MAILBOX)/rtl_1.4/run.log"; false; \
	elif ! cmp -s $(LOW_POWER_MAILBOX)/rtl_1.4.trace $(LOW_POWER_MAILBOX)/survivor.trace; then \
		echo "survivor: the traces differ, first at $$(cmp $(LOW_POWER_MAILBOX)/rtl_1.4.trace $(LOW_POWER_MAILBOX)/survivor.trace | sed 's/.*, //'),"\
			"so the bench can be given a finding (see $(LOW_POWER_MAILBOX)/survivor/run.log)"; false; \
	elif [ -z "$$cycles" ] || [ "$$rtl_cycles $$rtl_samples" != "0 0" ]; then \
		echo "survivor: no mailbox figure, or the 1.4 RTL set the idle flag with a command pending"; false; \
	elif [ "$$cycles" -eq 0 ]; then \
		echo "survivor: the mutant never set the idle flag with a command pending, so the run did not reach it"; false; \
	else \
		echo "survivor: every case passed both RTLs with the same $$(grep -c '' $(LOW_POWER_MAILBOX)/rtl_1.4.trace) trace lines;"\
			"the mutant set the idle flag in $$cycles core_clk cycles with a command pending, $$samples of them at a rising"\
			"apb_clk edge, and core_idle in the APB domain changed in a different cycle $$(diff $(LOW_POWER_MAILBOX)/rtl_1.4.probe $(LOW_POWER_MAILBOX)/survivor.probe | grep -c '^>') times"; \
	fi
