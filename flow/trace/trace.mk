.PHONY: trace-2.1 trace-bank-stages trace-bank-route trace-top-skew trace-top-tree trace-test-trees clean-trace

# scratch sessions on the saved stages of releases 2.0 and 2.1
# Each session reads a copy of a stage in a folder of its own under build/trace and writes its
# reports there, so the builds that it reads stay as they are.
TRACE := build/trace
TRACE_SETTINGS_compact := $(COMPACT_BANK_SETTINGS)
TRACE_SETTINGS_spares := $(SPARES_BANK_SETTINGS)
TRACE_STAGES := 3_place 4_cts 5_route 5_eco 6_final
TRACE_ROUTE_MARGINS := 5 60

trace_part = $(word $(1),$(subst -, ,$(2)))

# a bank session: $(call trace_bank,BUILD,STAGE,WORK,SCRIPT,ENVIRONMENT)
define trace_bank
	rm -rf $(3) && mkdir -p $(3)/reports
	cp build/$(1)/rob_bank/$(2).odb $(3)/$(2).odb
	$(if $(filter 6_final,$(2)),cp build/$(1)/rob_bank/6_final.spef $(3)/6_final.spef)
	BANK=$(3) BANK_EXTRA_SETTINGS="$(TRACE_SETTINGS_$(1))" TRACE_START=$(2) $(5) \
		$(call check_session,$(4),$(3)/session.log) || { tail -20 $(3)/session.log; false; }
	rm -f $(3)/$(2).odb $(3)/*.spef
endef

# the bank's two late paths at every stage of both releases
$(TRACE)/stages/%/reports/paths.txt: flow/trace/bank_paths.tcl flow/trace/paths.tcl
	$(call trace_bank,$(call trace_part,1,$*),$(call trace_part,2,$*),$(TRACE)/stages/$*,flow/trace/bank_paths.tcl)

trace-bank-stages: $(foreach build,compact spares,$(foreach stage,$(TRACE_STAGES),$(TRACE)/stages/$(build)-$(stage)/reports/paths.txt))

# the repair on the global routes replayed on each release's clock tree stage, with the route
# stage's margin and with the one proposed for release 1.2
$(TRACE)/route/%/reports/paths.txt: flow/trace/route_repair.tcl flow/trace/paths.tcl
	$(call trace_bank,$(call trace_part,1,$*),4_cts,$(TRACE)/route/$*,flow/trace/route_repair.tcl,TRACE_ROUTE_MARGIN=$(call trace_part,2,$*))

trace-bank-route: $(foreach build,compact spares,$(foreach margin,$(TRACE_ROUTE_MARGINS),$(TRACE)/route/$(build)-$(margin)/reports/paths.txt))

# a top session on its own bank's final views: $(call trace_top,BUILD,STAGE,WORK,SCRIPT,ENVIRONMENT)
define trace_top
	rm -rf $(3) && mkdir -p $(3)/reports
	cp build/$(1)/rob_top/$(2).odb $(3)/$(2).odb
	$(if $(filter 6_final,$(2)),cp build/$(1)/rob_top/6_final.spef $(3)/6_final.spef)
	TOP=$(3) TOP_EXTRA_SETTINGS="$(TRACE_TOP_SETTINGS_$(1))" TRACE_START=$(2) \
		ROB_BANK_LEF=build/$(1)/rob_bank/final/rob_bank.lef ROB_BANK_LIB_SS=build/$(1)/rob_bank/final/rob_bank_ss.lib \
		ROB_BANK_LIB_TT=build/$(1)/rob_bank/final/rob_bank_tt.lib ROB_BANK_LIB_FF=build/$(1)/rob_bank/final/rob_bank_ff.lib $(5) \
		$(call check_session,$(4),$(3)/session.log) || { tail -20 $(3)/session.log; false; }
	rm -f $(3)/$(2).odb $(3)/*.spef
endef
TRACE_TOP_SETTINGS_compact := $(COMPACT_TOP_SETTINGS)
TRACE_TOP_SETTINGS_spares := $(SPARES_TOP_SETTINGS)

# the top's clock arrivals at its registers, the earliest and latest with their tree branches
$(TRACE)/clock/%/reports/clock_sinks.txt: flow/trace/top_clock.tcl
	$(call trace_top,$*,6_final,$(TRACE)/clock/$*,flow/trace/top_clock.tcl,TRACE_SIGNOFF_SINKS=build/signoff/rob_top_$*/timing/func/SS/sta.tsv)

trace-top-skew: $(TRACE)/clock/compact/reports/clock_sinks.txt $(TRACE)/clock/spares/reports/clock_sinks.txt

# the 2.1 top's tree evened out on its clock tree stage, as a trial for release 1.2
$(TRACE)/tree/%/reports/tree_trial.txt: flow/trace/top_tree_trial.tcl
	$(call trace_top,spares,4_cts,$(TRACE)/tree/$*,flow/trace/top_tree_trial.tcl,TRACE_MAX_SKEW=$*)

trace-top-tree: $(TRACE)/tree/15/reports/tree_trial.txt

# the test-input nets that the routed-database repair resized, in four sets of parasitics: the placed
# stage's estimate in the order of its repair and with the case analysis lifted first, a global route
# of the placed stage, and the extraction of the routed stage
TRACE_BANK_LOADS := rebuffer1465/A
TRACE_TOP_LOADS := rebuffer1301/A scan_en_tree21187/A
trace_mode_stage = $(if $(filter extracted,$(1)),5_route,3_place)

$(TRACE)/trees/bank-%/reports/test_trees.txt: flow/trace/test_trees.tcl flow/trace/paths.tcl
	$(call trace_bank,spares,$(call trace_mode_stage,$*),$(TRACE)/trees/bank-$*,flow/trace/test_trees.tcl,\
		TRACE_LEVEL=rob_bank TRACE_PARASITICS=$* TRACE_LOADS="$(TRACE_BANK_LOADS)")

$(TRACE)/trees/top-%/reports/test_trees.txt: flow/trace/test_trees.tcl flow/trace/paths.tcl
	$(call trace_top,spares,$(call trace_mode_stage,$*),$(TRACE)/trees/top-$*,flow/trace/test_trees.tcl,\
		TRACE_LEVEL=rob_top TRACE_PARASITICS=$* TRACE_LOADS="$(TRACE_TOP_LOADS)")

trace-test-trees: $(foreach level,bank top,$(foreach mode,placement placement_free global_route extracted,$(TRACE)/trees/$(level)-$(mode)/reports/test_trees.txt))

trace-2.1: trace-bank-stages trace-bank-route trace-top-skew trace-top-tree trace-test-trees

clean-trace:
	rm -rf $(TRACE)
