.PHONY: deep-bench-netlist deep-bench-netlist-1.3-fails

# window cases of release 3.0 on the final netlists
# The window cases of the 3.0 bench tell the window depth of a bank netlist. Final netlists are taken
# without fill, tap and decap cells.
DEEP_NETLIST ?= build/deep_netlist
DEEP_NETLIST_BANK ?= $(DEEP_BANK)/6_final.logic.v
DEEP_NETLIST_TOP ?= $(DEEP_TOP)/6_final.logic.v
DEEP_NETLIST_OLD_BANK ?= $(DUPLICATE_ACK_BANK)/6_final.logic.v

# the whole window test, then each window case alone as the 1.3 bank runs it
DEEP_NETLIST_RUNS = test=deep $(foreach case,$(DEEP_BENCH_CASES),test=deep$(comma)case=$(case))

# $(call deep_netlist_sources,DESIGN_FILES) adds the cell models, the PLL and SRAM models, and the model and
# bench of the 3.0 copy.
deep_netlist_sources = $(CELL_MODELS) $(PLL_MODEL) $(SRAM_MODEL) $(1) $(DEEP_SRC)/model/rob_ref.sv $(DEEP_SRC)/tb/rob_tb.sv

# Every run is judged by deep_bench_run, on the bank netlist under the top's RTL and on the flat top
# netlist with four bank netlists.
deep-bench-netlist: DEEP_BENCH_RUNS = $(DEEP_NETLIST_RUNS)
deep-bench-netlist: $(CELL_MODELS) deep-source
	@status=0; \
	$(call deep_bench_all,$(DEEP_NETLIST)/bank_3.0,$(call deep_netlist_sources,$(DEEP_TOP_RTL) $(DEEP_NETLIST_BANK))) \
		|| status=1; \
	$(call deep_bench_all,$(DEEP_NETLIST)/top_3.0,$(call deep_netlist_sources,$(DEEP_NETLIST_BANK) $(DEEP_NETLIST_TOP))) \
		|| status=1; \
	test $$status -eq 0

# The 1.3 bank netlist under the final 3.0 top netlist must fail each window case with the finding that
# the 1.3 RTL gives. The case registers is left out, because ID and WINDOW are read from the top, which
# answers 0x524F4401 and 512 above a 1.3 bank too.
# The 1.3 bank has 16 scan ports where the top connects 20, so the simulator takes the low 16 bits of
# scan_in and leaves 4 bits of scan_out undriven. The bench holds scan_en and test_mode low, so no
# adapter is needed, but every other port must be declared as in the 3.0 bank.
DEEP_NETLIST_OLD_CASES = $(filter-out registers,$(DEEP_BENCH_CASES))

# $(call bank_ports,NETLIST) lists the port declarations of rob_bank other than its scan buses.
bank_ports = awk '$$1 == "module" { name = $$2; sub(/\(.*/, "", name); inside = (name == "rob_bank") } \
	inside && ($$1 == "input" || $$1 == "output") && $$NF !~ /^scan_(in|out);$$/' $(1)

# deep_case_fails names the design that it ran on by DEEP_BENCH_OLD_SRC.
deep-bench-netlist-1.3-fails: DEEP_BENCH_OLD_SRC = $(DEEP_NETLIST_OLD_BANK) under $(DEEP_NETLIST_TOP)
deep-bench-netlist-1.3-fails: $(CELL_MODELS) deep-source
	@folder=$(DEEP_NETLIST)/fails_1.3; failed=0; mkdir -p $$folder; \
	if ! { $(call need,$(call deep_netlist_sources,$(DEEP_NETLIST_OLD_BANK) $(DEEP_NETLIST_TOP)) $(DEEP_NETLIST_BANK)); }; then \
		failed=$(words $(DEEP_NETLIST_OLD_CASES)); \
	elif ! { $(call bank_ports,$(DEEP_NETLIST_OLD_BANK)) > $$folder/ports_old.txt \
		&& $(call bank_ports,$(DEEP_NETLIST_BANK)) > $$folder/ports_3.0.txt \
		&& [ -s $$folder/ports_old.txt ] && [ -s $$folder/ports_3.0.txt ]; }; then \
		echo "ports: no ports of rob_bank read from $(DEEP_NETLIST_OLD_BANK) or $(DEEP_NETLIST_BANK)"; \
		failed=$(words $(DEEP_NETLIST_OLD_CASES)); \
	elif ! diff $$folder/ports_3.0.txt $$folder/ports_old.txt > $$folder/ports.diff; then \
		echo "ports: $(DEEP_NETLIST_OLD_BANK) differs from $(DEEP_NETLIST_BANK) in more than the scan buses (see $$folder/ports.diff)"; \
		failed=$(words $(DEEP_NETLIST_OLD_CASES)); \
	else \
		echo "ports: equal but for the scan buses, $$($(call scan_ports,$(DEEP_NETLIST_OLD_BANK),rob_bank)) bits in the bank under test and $$($(call scan_ports,$(DEEP_NETLIST_BANK),rob_bank)) in the 3.0 bank"; \
		printf '%s\n' $(call deep_netlist_sources,$(DEEP_NETLIST_OLD_BANK) $(DEEP_NETLIST_TOP)) > $$folder/files.f; \
		$(foreach case,$(DEEP_NETLIST_OLD_CASES),$(call deep_case_fails,$$folder,$(case)) || failed=$$((failed + 1));) \
	fi; \
	echo "$$failed of $(words $(DEEP_NETLIST_OLD_CASES)) window cases did not fail as expected with $(DEEP_NETLIST_OLD_BANK)"; \
	test $$failed -eq 0
