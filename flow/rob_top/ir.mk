.PHONY: ir-floorplan-top ir-floorplan-top-openroad bump-sources-top bump-sources-check

# drop of the top's supplies at floorplan
# The rules read the floorplan in the build and rebuild nothing. The power of each part is that of
# the 1.1 sign-off runs, and the limit is the compact top's share. The same session runs in the
# router and in OpenROAD. The router's solver reads about half of OpenROAD's drop on the core
# supplies of the same floorplan, and OpenROAD's solver is the one that sign-off uses, so the bump
# map is judged by the OpenROAD rule.
IR_OUT ?= $(TOP)/ir
IR_DEF ?= $(TOP)/2_floorplan.def
IR_BUMPS ?= $(TOP)/reports/bumps.csv
IR_LIMITS ?= signoff/rob_top_compact.limits.toml
IR_BANK_RUN ?= build/signoff/rob_bank_counters48
IR_TOP_RUN ?= build/signoff/rob_top_counters48
IR_TOP_CONFIG ?= signoff/rob_top_counters48.toml
# Before the top has a sign-off run of its own, a product gives the power of the whole top with its
# banks in mW.
IR_TOTAL_MW ?=
IR_BANK_MW ?=

IR_SETTINGS = IR_DEF=$(IR_DEF) IR_BUMPS=$(IR_BUMPS) IR_LIMITS=$(IR_LIMITS) \
	IR_BANK_RUN=$(IR_BANK_RUN) IR_TOP_RUN=$(IR_TOP_RUN) IR_TOP_CONFIG=$(IR_TOP_CONFIG) \
	IR_TOTAL_MW=$(IR_TOTAL_MW) IR_BANK_MW=$(IR_BANK_MW)

ir-floorplan-top:
	@mkdir -p $(IR_OUT)/router
	$(IR_SETTINGS) IR_OUT=$(IR_OUT)/router $(call layout,flow/rob_top/floorplan_ir.tcl,$(IR_OUT)/router/floorplan_ir.log)
	grep "^ir " $(IR_OUT)/router/floorplan_ir.log

ir-floorplan-top-openroad:
	@mkdir -p $(IR_OUT)/openroad
	$(IR_SETTINGS) IR_OUT=$(IR_OUT)/openroad openroad -threads $(THREADS) -no_splash -exit flow/rob_top/floorplan_ir.tcl \
		> $(IR_OUT)/openroad/floorplan_ir.log 2>&1 || { tail -5 $(IR_OUT)/openroad/floorplan_ir.log; false; }
	grep "^ir " $(IR_OUT)/openroad/floorplan_ir.log

# sources of a sign-off configuration from the floorplan's bumps
bump-sources-top:
	@python3 flow/rob_top/bump_sources.py $(TOP)/reports/bumps.csv

bump-sources-check:
	@test -n "$(CONFIG)" || { echo "CONFIG names no sign-off configuration"; false; }
	python3 flow/rob_top/bump_sources.py --check $(CONFIG) $(TOP)/reports/bumps.csv
