.PHONY: counters-proof counters-proof-fails

# proof of the 48-bit counters unit against its reference, by k-induction and by PDR
FORMAL := $(ECO)/formal
FORMAL_TASKS := induction pdr

# $(call counters_proof,UNIT,FOLDER) proves one copy of the counters unit and prints one result line.
# Every task must end in PASS. A timeout, an error or a missing status fails the proof.
counters_proof = { start=$$SECONDS; \
	COUNTERS_RTL=$(1) TMPDIR=/tmp sby -j 4 -f --prefix $(2)/run eco/formal/counters.sby > $(2)/sby.log 2>&1; \
	status=$$?; \
	result=PASSED; \
	verdicts=""; \
	for task in $(FORMAL_TASKS); do \
		verdict=$$(cut -d ' ' -f 1 $(2)/run_$$task/status 2> /dev/null); \
		verdict=$${verdict:-NONE}; \
		failed=$$(sed -n 's/.*failed assertion rob_bank_counters_proof\.\([^ ]*\) .*/\1/p' \
			$(2)/run_$$task/logfile.txt 2> /dev/null | sort -u | paste -sd ' ' -); \
		test "$$verdict" = PASS || result=FAILED; \
		verdicts="$$verdicts, $$task $$verdict$${failed:+ ($$failed)}"; \
	done; \
	test $$status -eq 0 || result=FAILED; \
	echo "PROOF $$result: rob_bank_counters$$verdicts, $$((SECONDS - start)) s" | tee $(2)/result; \
	test $$result = PASSED; }

counters-proof: $(ECO_SRC)/applied
	@rm -rf $(FORMAL)/counters && mkdir -p $(FORMAL)/counters
	@$(call counters_proof,$(ECO_SRC)/rtl/bank/rob_bank_counters.v,$(FORMAL)/counters)

# each case (a folder with change.patch) cuts a copy of the patched unit, and the proof must fail with the case's line
counters-proof-fails: $(ECO_SRC)/applied
	@test -n "$(wildcard tests/cases/counters_*/change.patch)" || { echo "no case for the proof in tests/cases"; false; }
	@for case in $(patsubst %/,%,$(dir $(wildcard tests/cases/counters_*/change.patch))); do \
		folder=$(FORMAL)/$$(basename $$case); \
		rm -rf $$folder && mkdir -p $$folder/rtl/bank; \
		cp $(ECO_SRC)/rtl/bank/rob_bank_counters.v $$folder/rtl/bank/; \
		patch -s -p1 -d $$folder --no-backup-if-mismatch < $$case/change.patch || exit 1; \
		if $(call counters_proof,$$folder/rtl/bank/rob_bank_counters.v,$$folder); then \
			echo "$$case: the proof passed a cut unit"; exit 1; \
		fi; \
		grep -qF "$$(cat $$case/expect)" $$folder/result \
			|| { echo "$$case: no line '$$(cat $$case/expect)'"; exit 1; }; \
		echo "$$case: failed as expected"; \
	done
