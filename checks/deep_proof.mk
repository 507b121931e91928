.PHONY: deep-join-proof deep-join-proof-fails

# proof of the 3.0 first-zero unit against a plain 512-bit search
# Two tasks prove the same miter, one after SAT sweeping and one by PDR alone, and both must end in
# PASS. Each task stops at 300 s (the timeout of checks/first_zero.sby) and the whole run at
# DEEP_PROOF_TIMEOUT. A missing tool, an error, a time-out or any status but PASS fails the proof.
DEEP_PROOF ?= build/deep_proof
DEEP_PROOF_TIMEOUT ?= 600
DEEP_PROOF_TOOLS := sby yosys yosys-abc yosys-smtbmc z3
DEEP_JOIN_TASKS := sweep pdr

# $(call deep_proof_run,SBY,FOLDER,SETTINGS,TASKS,TOP,NAME) runs one proof in FOLDER and prints one result
# line. A task's failed assertions follow its status in parentheses.
deep_proof_run = { start=$$SECONDS; \
	missing=$$(for tool in $(DEEP_PROOF_TOOLS); do command -v $$tool > /dev/null || printf ' %s' $$tool; done); \
	if [ -n "$$missing" ]; then \
		echo "missing tools:$$missing" > $(2)/sby.log; status=127; \
	else \
		$(3) TMPDIR=/tmp timeout $(DEEP_PROOF_TIMEOUT) sby -j 4 -f --prefix $(2)/run $(1) > $(2)/sby.log 2>&1; \
		status=$$?; \
	fi; \
	result=PASSED; \
	verdicts=""; \
	for task in $(4); do \
		verdict=$$(cut -d ' ' -f 1 $(2)/run_$$task/status 2> /dev/null); \
		verdict=$${verdict:-NONE}; \
		failed=$$(sed -n 's/.*failed assertion $(5)\.\([^ ]*\) .*/\1/p' \
			$(2)/run_$$task/logfile.txt 2> /dev/null | sort -u | paste -sd ' ' -); \
		test "$$verdict" = PASS || result=FAILED; \
		verdicts="$$verdicts, $$task $$verdict$${failed:+ ($$failed)}"; \
	done; \
	test $$status -eq 0 || result=FAILED; \
	test $$status -ne 124 || verdicts="$$verdicts, timed out after $(DEEP_PROOF_TIMEOUT) s"; \
	test -z "$$missing" || verdicts="$$verdicts, missing$$missing"; \
	echo "PROOF $$result: $(6)$$verdicts, $$((SECONDS - start)) s" | tee $(2)/result; \
	test $$result = PASSED; }

deep_join_proof = $(call deep_proof_run,checks/first_zero.sby,$(2),FIRST_ZERO_RTL=$(1),$(DEEP_JOIN_TASKS),first_zero_proof,rob_bank_first_zero)

deep-join-proof: deep-source
	@rm -rf $(DEEP_PROOF)/join && mkdir -p $(DEEP_PROOF)/join
	@$(call deep_join_proof,$(DEEP_SRC)/rtl/bank/rob_bank_first_zero.v,$(DEEP_PROOF)/join)

# Each case (a folder with join.patch) changes a copy of the 3.0 unit. Every task must fail with a
# counterexample trace, and the result must hold the case's expected line.
deep-join-proof-fails: deep-source
	@test -n "$(wildcard tests/cases/deep_join_*/join.patch)" || { echo "no case for the join proof in tests/cases"; false; }
	@for case in $(patsubst %/,%,$(dir $(wildcard tests/cases/deep_join_*/join.patch))); do \
		folder=$(DEEP_PROOF)/$$(basename $$case); \
		rm -rf $$folder && mkdir -p $$folder/rtl/bank; \
		cp $(DEEP_SRC)/rtl/bank/rob_bank_first_zero.v $$folder/rtl/bank/; \
		patch -s -p1 -d $$folder --no-backup-if-mismatch < $$case/join.patch || { echo "$$case: the patch does not apply"; exit 1; }; \
		if cmp -s $(DEEP_SRC)/rtl/bank/rob_bank_first_zero.v $$folder/rtl/bank/rob_bank_first_zero.v; then \
			echo "$$case: the patch changes nothing"; exit 1; \
		fi; \
		if $(call deep_join_proof,$$folder/rtl/bank/rob_bank_first_zero.v,$$folder); then \
			echo "$$case: the proof passed a changed unit"; exit 1; \
		fi; \
		for task in $(DEEP_JOIN_TASKS); do \
			test "$$(cut -d ' ' -f 1 $$folder/run_$$task/status 2> /dev/null)" = FAIL \
				&& test -s $$folder/run_$$task/engine_0/trace.vcd \
				|| { echo "$$case: task $$task did not fail with a counterexample"; exit 1; }; \
		done; \
		grep -qF "$$(cat $$case/expect)" $$folder/result \
			|| { echo "$$case: no line '$$(cat $$case/expect)'"; exit 1; }; \
		echo "$$case: failed as expected"; \
	done

.PHONY: deep-take-proof deep-take-proof-fails

# take stuck at 1 in the enable of the R0 op register, against the 3.0 bank
# The reader check walks the flat 3.0 bank from the four op registers for one cycle and must meet
# only the op registers, the response registers and the decodes of record and command. The proof
# then runs the two banks side by side on the cone of those signals, with the other inputs of the
# cone shared between the banks, and must end in PASS in both tasks. Each task stops at 300 s. The
# SRAM wrapper is a black box in both steps, because no SRAM is in the cone, and the reader check
# fails on any black box that the op registers reach.
DEEP_TAKE_TASKS := induction pdr
DEEP_TAKE_MUTANT := tests/cases/deep_take_mutant/mutant.patch
DEEP_TAKE_SOURCES := u_input.r0_op u_read.r1_op u_read.x_op u_execute.w_op
DEEP_TAKE_EXITS := u_execute.record u_execute.command u_execute.open_command u_execute.set_path_command \
	u_execute.close_command
DEEP_TAKE_ALLOW := $(DEEP_TAKE_SOURCES) u_response.rsp_data u_response.rsp_valid u_response.close_wait

# $(call deep_take_copy,FOLDER,BANK_PATCH,MUTANT_PATCH) copies the 3.0 bank RTL with BANK_PATCH, if given,
# to FOLDER/original, and that copy with MUTANT_PATCH and every module renamed to FOLDER/mutant.
deep_take_copy = { bank_patch="$(2)"; rm -rf $(1) && mkdir -p $(1)/original/rtl/bank $(1)/mutant/rtl/bank \
	&& cp $(DEEP_SRC)/rtl/bank/*.v checks/take_sram_box.v $(1)/original/rtl/bank/ \
	&& { [ -z "$$bank_patch" ] || patch -s -p1 -d $(1)/original --no-backup-if-mismatch < "$$bank_patch"; } \
	&& cp $(1)/original/rtl/bank/*.v $(1)/mutant/rtl/bank/ \
	&& patch -s -p1 -d $(1)/mutant --no-backup-if-mismatch < $(3) \
	&& ! diff -q $(1)/original/rtl/bank $(1)/mutant/rtl/bank > /dev/null \
	&& sed -i 's/\<rob_/mutant_rob_/g' $(1)/mutant/rtl/bank/*.v; } > $(1).copy.log 2>&1 \
	|| { echo "$(1): the copies could not be made (see $(1).copy.log)"; false; }

# $(call deep_take_readers,FOLDER) runs the reader check on FOLDER/original and prints one line.
deep_take_readers = { timeout $(DEEP_PROOF_TIMEOUT) yosys -q -l $(1)/readers_yosys.log \
		-p "read_slang $(1)/original/rtl/bank/*.v --top rob_bank; proc; flatten; write_json $(1)/rob_bank.json" \
		> /dev/null 2>&1 \
	&& python3 checks/take_readers.py $(1)/rob_bank.json --top rob_bank --source $(DEEP_TAKE_SOURCES) \
		--exit $(DEEP_TAKE_EXITS) --allow $(DEEP_TAKE_ALLOW) > $(1)/readers.log 2>&1; \
	status=$$?; \
	tail -n 1 $(1)/readers.log 2> /dev/null | grep '^READERS' || echo "READERS FAILED: no result (see $(1)/readers_yosys.log)"; \
	test $$status -eq 0; }

deep_take_proof = $(call deep_proof_run,checks/take.sby,$(1),TAKE_ORIGINAL=$(1)/original/rtl/bank TAKE_MUTANT=$(1)/mutant/rtl/bank,$(DEEP_TAKE_TASKS),take_proof,$(2))

deep-take-proof: deep-source
	@mkdir -p $(DEEP_PROOF)
	@folder=$(DEEP_PROOF)/take; status=0; \
	$(call deep_take_copy,$$folder,,$(DEEP_TAKE_MUTANT)) || exit 1; \
	$(call deep_take_readers,$$folder) || status=1; \
	$(call deep_take_proof,$$folder,deep_take_mutant) || status=1; \
	test $$status -eq 0

# Each case with take.patch changes the R0 op register in a way that the ports show, and both tasks
# must fail with a counterexample trace. Each case with change.patch adds a reader of an op register
# to the bank, and the reader check must fail with the case's line.
deep-take-proof-fails: deep-source
	@test -n "$(wildcard tests/cases/deep_take_*/take.patch)" || { echo "no proof case in tests/cases"; false; }
	@test -n "$(wildcard tests/cases/deep_take_*/change.patch)" || { echo "no reader case in tests/cases"; false; }
	@mkdir -p $(DEEP_PROOF)
	@for case in $(patsubst %/,%,$(dir $(wildcard tests/cases/deep_take_*/take.patch))); do \
		name=$$(basename $$case); folder=$(DEEP_PROOF)/$$name; \
		$(call deep_take_copy,$$folder,,$$case/take.patch) || exit 1; \
		if $(call deep_take_proof,$$folder,$$name); then \
			echo "$$case: the proof passed a mutant that the ports show"; exit 1; \
		fi; \
		for task in $(DEEP_TAKE_TASKS); do \
			test "$$(cut -d ' ' -f 1 $$folder/run_$$task/status 2> /dev/null)" = FAIL \
				&& test -s $$folder/run_$$task/engine_0/trace.vcd \
				|| { echo "$$case: task $$task did not fail with a counterexample"; exit 1; }; \
		done; \
		grep -qF "$$(cat $$case/expect)" $$folder/result \
			|| { echo "$$case: no line '$$(cat $$case/expect)'"; exit 1; }; \
		echo "$$case: failed as expected"; \
	done
	@for case in $(patsubst %/,%,$(dir $(wildcard tests/cases/deep_take_*/change.patch))); do \
		folder=$(DEEP_PROOF)/$$(basename $$case); \
		$(call deep_take_copy,$$folder,$$case/change.patch,$(DEEP_TAKE_MUTANT)) || exit 1; \
		if $(call deep_take_readers,$$folder); then \
			echo "$$case: the reader check passed a bank with another reader"; exit 1; \
		fi; \
		grep -qxF "$$(cat $$case/expect)" $$folder/readers.log \
			|| { echo "$$case: no line '$$(cat $$case/expect)'"; exit 1; }; \
		echo "$$case: failed as expected"; \
	done
