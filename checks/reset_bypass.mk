.PHONY: reset-bypass reset-bypass-mutant reset-bypass-mutant-fails

# core reset synchronizer and its test bypass
# The bench runs on the 1.1 sources and on those of the 2.1 top, which release 1.2 builds too. The bank
# of both is the 1.1 bank. The mutant case is applied to a copy of each.
RESET_BYPASS := build/reset_bypass
RESET_BYPASS_MODELS = $(CHECKS)/cells/kit_R.v $(PLL_MODEL) $(SRAM_MODEL)

# $(call reset_bypass_rtl,SOURCE_ROOT,EXTRA_FILES)
reset_bypass_rtl = $(sort $(addprefix $(1)/,$(BANK_RTL) $(TOP_RTL) $(2)))

# $(call reset_bypass,NAME,SOURCE_ROOT,EXTRA_FILES) runs the bench on one source tree.
reset_bypass = { $(call need,$(RESET_BYPASS_MODELS) $(call reset_bypass_rtl,$(2),$(3))) && \
	mkdir -p $(RESET_BYPASS)/$(1) && \
	printf '%s\n' $(RESET_BYPASS_MODELS) $(call reset_bypass_rtl,$(2),$(3)) checks/reset_bypass_tb.sv \
		> $(RESET_BYPASS)/$(1)/files.f && \
	$(call checked,$(call simulate_check,$(RESET_BYPASS)/$(1)/files.f,reset_bypass_tb,,+level=$(1),$(RESET_BYPASS)/$(1)/run.log),$(RESET_BYPASS)/$(1)/run.log); }

# $(call reset_bypass_mutant,NAME,SOURCE_ROOT,EXTRA_FILES,CASE) runs it on a copy patched with the case's
# change.patch, which must fail with the finding in the case's expect file.
reset_bypass_mutant = { expect="$$(cat $(4)/expect)" && test -n "$$expect" && \
	rm -rf $(RESET_BYPASS)/$(1) && mkdir -p $(RESET_BYPASS)/$(1)/source && \
	cp -r $(2)/rtl $(RESET_BYPASS)/$(1)/source/ && \
	patch -s -p1 -d $(RESET_BYPASS)/$(1)/source < $(4)/change.patch && \
	! diff -rq $(2)/rtl $(RESET_BYPASS)/$(1)/source/rtl > /dev/null && \
	log=$(RESET_BYPASS)/$(1).out && \
	if $(call reset_bypass,$(1),$(RESET_BYPASS)/$(1)/source,$(3)) > $$log 2>&1; then \
		echo "$(1): the bench passed the mutant (see $$log)"; false; \
	elif grep -qF "$$expect" $$log; then \
		echo "$(1): failed as expected, $$(grep -c '^FAIL' $$log) findings"; \
	else \
		echo "$(1): no finding '$$expect' (see $$log)"; false; \
	fi; }

reset-bypass: $(CHECKS)/cells/kit_R.v eco-source spares-source
	@failed=0; \
	$(call reset_bypass,1.1,$(ECO_SRC),) || failed=1; \
	$(call reset_bypass,2.1,$(SPARES_SRC),rtl/lib/rob_revision_bit.v) || failed=1; \
	test $$failed -eq 0

reset-bypass-mutant: $(CHECKS)/cells/kit_R.v eco-source spares-source
	@failed=0; \
	$(call reset_bypass_mutant,mutant_1.1,$(ECO_SRC),,tests/cases/reset_bypass_mutant) || failed=1; \
	$(call reset_bypass_mutant,mutant_2.1,$(SPARES_SRC),rtl/lib/rob_revision_bit.v,tests/cases/reset_bypass_mutant) \
		|| failed=1; \
	test $$failed -eq 0

# a patch that changes a comment alone must pass the bench, and so fail the mutant recipe
reset-bypass-mutant-fails: $(CHECKS)/cells/kit_R.v eco-source
	@mkdir -p $(RESET_BYPASS)
	@if $(call reset_bypass_mutant,comment_only,$(ECO_SRC),,tests/cases/reset_bypass_comment_only) \
		> $(RESET_BYPASS)/comment_only.line 2>&1; then \
		cat $(RESET_BYPASS)/comment_only.line; echo "the mutant recipe passed a patch that changes no logic"; false; \
	elif grep -q 'the bench passed the mutant' $(RESET_BYPASS)/comment_only.line; then \
		cat $(RESET_BYPASS)/comment_only.line; echo "the mutant recipe failed as expected"; \
	else \
		cat $(RESET_BYPASS)/comment_only.line; echo "the mutant recipe failed without running the bench"; false; \
	fi
