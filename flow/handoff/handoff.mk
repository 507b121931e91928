.PHONY: handoff handoff-1.0 handoff-2.0 handoff-views handoff-views-release handoff-views-compact \
	handoff-liberty-top handoff-constraints pin-order-compact pin-order-compact-fails \
	handoff-2.1 handoff-views-spares pin-tables-2.1 handoff-3.0 handoff-views-deep

# hand-off views of both levels
# make handoff builds release 1.1 (the 1.0 layouts and their ECOs) where it is out of date and ships it,
# then does the same for release 2.0, the compact derivative, release 2.1, the compact product with
# spare islands, release 1.2, the full-size product with spare islands, release 1.3, its metal
# revision 0x03, and release 3.0, the deep-window derivative, each into a folder of its own. make handoff-1.0
# ships the frozen release 1.0, and make handoff-2.0 the compact derivative alone. make handoff-views
# takes the layouts in the build as they stand, and another build is named with HANDOFF_TOP and
# HANDOFF_BANK.
HANDOFF ?= build/handoff
HANDOFF_TOP ?= $(TOP)
HANDOFF_BANK ?= $(BANK)
HANDOFF_RELEASE ?= 1.0
HANDOFF_PRODUCT ?=
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_CORNERS := ss tt ff
HANDOFF_COMPACT ?= build/handoff_2.0

# The bank goes first, because the top reads its views.
handoff:
	$(MAKE) --no-print-directory final-bank
	$(MAKE) --no-print-directory gds-top
	$(MAKE) --no-print-directory eco-bank
	$(MAKE) --no-print-directory eco-top
	$(MAKE) --no-print-directory handoff-views-release
	$(MAKE) --no-print-directory handoff-2.0
	$(MAKE) --no-print-directory handoff-2.1
	$(MAKE) --no-print-directory handoff-1.2
	$(MAKE) --no-print-directory handoff-1.3
	$(MAKE) --no-print-directory handoff-3.0
	$(MAKE) --no-print-directory handoff-1.4

handoff-views-release:
	$(MAKE) --no-print-directory handoff-views HANDOFF_TOP=$(ECO_TOP) HANDOFF_BANK=$(ECO_BANK) HANDOFF_RELEASE=1.1

handoff-1.0:
	$(MAKE) --no-print-directory final-bank
	$(MAKE) --no-print-directory gds-top
	$(MAKE) --no-print-directory handoff-views HANDOFF=build/handoff_1.0 HANDOFF_RELEASE=1.0

# The compact product keeps the module names rob_bank and rob_top, and its manifest names the product.
handoff-2.0:
	$(MAKE) --no-print-directory gds-top-compact
	$(MAKE) --no-print-directory handoff-views-compact

# Release 2.1 keeps the compact limits, outline and pins. Its pin tables are written under the 2.0
# product's name, so that they equal the 2.0 tables of the integration notes but for the generator
# line, which pin-tables-2.1 compares.
HANDOFF_SPARES ?= build/handoff_2.1

handoff-2.1:
	$(MAKE) --no-print-directory gds-top-spares
	$(MAKE) --no-print-directory handoff-views-spares

# The island tables are written first, so that the manifest lists them.
handoff-views-spares:
	@mkdir -p $(HANDOFF_SPARES)/islands
	@for level in rob_bank rob_top; do \
		echo $(CELL_LEFS) | python3 flow/spares/islands.py $(SPARES)/$$level/6_final.def $$level \
			$(SPARES)/$$level/reports/spare_islands.txt $(HANDOFF_SPARES)/islands || exit 1; \
	done
	$(MAKE) --no-print-directory handoff-views HANDOFF=$(HANDOFF_SPARES) HANDOFF_TOP=$(SPARES_TOP) \
		HANDOFF_BANK=$(SPARES_BANK) HANDOFF_RELEASE=2.1 HANDOFF_PRODUCT="compact product with spare islands" \
		HANDOFF_PINS_PRODUCT="compact derivative" HANDOFF_CONFIG_SUFFIX=_spares HANDOFF_LIMITS_SUFFIX=_compact \
		HANDOFF_PINS_TARGET=handoff-2.1

# the 2.1 pin tables against the 2.0 ones, line by line after the generator line, and in order
pin-tables-2.1:
	@status=0; \
	for table in doc/pins/compact/*.rst; do \
		built=$(HANDOFF_SPARES)/pins/$$(basename $$table); \
		if [ ! -f $$built ]; then echo "$$built is missing"; status=1; \
		elif cmp -s <(tail -n +2 $$table) <(tail -n +2 $$built); then echo "$$(basename $$table): equal to 2.0"; \
		else echo "$$(basename $$table): differs from 2.0"; diff <(tail -n +2 $$table) <(tail -n +2 $$built) | head -5; status=1; fi; \
	done; \
	test $$status -eq 0
	python3 flow/handoff/pin_order.py doc/pins/compact $(wildcard $(HANDOFF_SPARES)/pins/*.rst)

handoff-views-compact:
	$(MAKE) --no-print-directory handoff-views HANDOFF=$(HANDOFF_COMPACT) HANDOFF_TOP=$(COMPACT_TOP) \
		HANDOFF_BANK=$(COMPACT_BANK) HANDOFF_RELEASE=2.0 HANDOFF_PRODUCT="compact derivative" \
		HANDOFF_CONFIG_SUFFIX=_compact HANDOFF_PINS_TARGET=handoff-2.0

# Release 3.0 has outlines, bumps, scan ports and sign-off configurations of its own. Its hand-off also
# holds each level's final DEF, which the frozen hand-offs do not. The DEFs and the island and bump tables
# are copied and written first, so that the manifest lists them. The bump table is written only from a
# floorplan report whose feed points are those of the top's sign-off configuration. The pin tables are
# written under the name of pin-tables-3.0, because they must equal those of doc/pins/deep byte for byte.
# No metal revision of 3.0 has been made, so it has no tables of used spares or changed masks.
HANDOFF_DEEP ?= build/handoff_3.0

handoff-3.0:
	$(MAKE) --no-print-directory gds-top-deep
	$(MAKE) --no-print-directory handoff-views-deep

handoff-views-deep:
	@mkdir -p $(HANDOFF_DEEP)/islands $(HANDOFF_DEEP)/bumps $(HANDOFF_DEEP)/rob_bank $(HANDOFF_DEEP)/rob_top
	@for level in rob_bank rob_top; do \
		echo $(CELL_LEFS) | python3 flow/spares/islands.py $(DEEP)/$$level/6_final.def $$level \
			$(DEEP)/$$level/reports/spare_islands.txt $(HANDOFF_DEEP)/islands 3.0 handoff-3.0 || exit 1; \
	done
	cp $(DEEP_BANK)/6_final.def $(HANDOFF_DEEP)/rob_bank/rob_bank.def
	cp $(DEEP_TOP)/6_final.def $(HANDOFF_DEEP)/rob_top/rob_top.def
	python3 flow/rob_top/bump_sources.py --check signoff/rob_top_deep.toml $(DEEP_TOP)/reports/bumps.csv
	python3 flow/handoff/bumps.py $(DEEP_TOP)/reports/bumps.csv 3.0 handoff-3.0 $(HANDOFF_DEEP)/bumps/rob_top.rst
	$(MAKE) --no-print-directory handoff-views HANDOFF=$(HANDOFF_DEEP) HANDOFF_TOP=$(DEEP_TOP) \
		HANDOFF_BANK=$(DEEP_BANK) HANDOFF_RELEASE=3.0 HANDOFF_PRODUCT="deep-window derivative" \
		HANDOFF_CONFIG_SUFFIX=_deep HANDOFF_LIMITS_SUFFIX=_deep HANDOFF_PINS_TARGET=pin-tables-3.0
	@status=0; \
	names=$$(ls $(DEEP_PIN_TABLES) $(HANDOFF_DEEP)/pins 2> /dev/null | grep '\.rst$$' | sort -u); \
	for name in $$names; do \
		if cmp -s $(DEEP_PIN_TABLES)/$$name $(HANDOFF_DEEP)/pins/$$name; then echo "$$name: equal to $(DEEP_PIN_TABLES)"; \
		else echo "$$name: missing from or different in $(DEEP_PIN_TABLES) or $(HANDOFF_DEEP)/pins"; status=1; fi; \
	done; \
	test -n "$$names" && test $$status -eq 0

# timing views of both levels, one corner a session
# Sign-off's timer takes the inputs of a gate one by one, also where they carry one signal, and the
# view sessions read the timer's settings that make the router's timer do the same. The bank's views
# that the top's layout reads are written by the bank's own flow with the router's default, which
# times such inputs together; the hand-off writes the bank's views again from the same layout and
# constraints with these settings, and the top's views and constraints read those.
VIEW_TIMER_SETTINGS ?= $(TIMER_SETTINGS)
HANDOFF_BANK_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/rob_bank/rob_bank_$(corner).lib)

$(HANDOFF)/stamps/bank: FORCE
	$(call stamp,$@,$(HANDOFF_BANK)/6_final.odb $(HANDOFF_BANK)/6_final.spef sdc/rob_bank.view.sdc sdc/rob_bank.sdc \
		$(VIEW_TIMER_SETTINGS) flow/handoff/bank_view.tcl,$(SS_LIBS) $(TT_LIBS) $(FF_LIBS) $(MACRO_LIBS))

$(HANDOFF)/rob_bank/rob_bank_%.lib: $(HANDOFF)/stamps/bank
	@mkdir -p $(HANDOFF)/logs $(dir $@)
	VIEW_CORNER=$* BANK_BUILD=$(HANDOFF_BANK) VIEW_OUT=$@.new VIEW_TIMER_SETTINGS=$(VIEW_TIMER_SETTINGS) \
		$(call layout,flow/handoff/bank_view.tcl,$(HANDOFF)/logs/rob_bank_view_$*.log)
	mv $@.new $@

# views that the top's layout sessions write
# The stamp follows the contents of the final layout, the bank's and PLL's views and the scripts, and
# leaves the layout's own targets alone.
$(HANDOFF)/stamps/top: $(HANDOFF_BANK_LIBS) FORCE
	$(call stamp,$@,$(HANDOFF_TOP)/6_final.odb $(HANDOFF_TOP)/6_final.def $(HANDOFF_TOP)/6_final.spef \
		$(HANDOFF_BANK_LIBS) $(foreach corner,$(HANDOFF_CORNERS),views/pll/rob_pll_$(corner).lib) \
		sdc/rob_top.view.sdc sdc/rob_top.func.sdc sdc/rob_top.common.sdc $(VIEW_TIMER_SETTINGS) \
		$(addprefix flow/handoff/,top_abstract.tcl top_view.tcl abstract_lef.py liberty.py),$(SS_LIBS) $(TT_LIBS) $(FF_LIBS))

$(HANDOFF)/rob_top/rob_top.lef: $(HANDOFF)/stamps/top
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF)/logs $(dir $@)
	TOP_BUILD=$(HANDOFF_TOP) VIEW_OUT=$(HANDOFF_WORK) \
		$(call layout,flow/handoff/top_abstract.tcl,$(HANDOFF)/logs/rob_top_abstract.log)
	python3 flow/handoff/abstract_lef.py $(HANDOFF_WORK)/rob_top.abstract.lef $(HANDOFF_TOP)/6_final.def M9 $@

$(HANDOFF)/rob_top/rob_top_%.lib: $(HANDOFF)/stamps/top
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF)/logs $(dir $@)
	VIEW_CORNER=$* TOP_BUILD=$(HANDOFF_TOP) BANK_VIEW=$(HANDOFF)/rob_bank/rob_bank_$*.lib VIEW_OUT=$(HANDOFF_WORK) \
		VIEW_TIMER_SETTINGS=$(VIEW_TIMER_SETTINGS) $(call layout,flow/handoff/top_view.tcl,$(HANDOFF)/logs/rob_top_view_$*.log)
	python3 flow/handoff/liberty.py $(HANDOFF_WORK)/rob_top_$*.model.lib $(HANDOFF_WORK)/rob_top_$*.clock \
		$(HANDOFF_TOP)/6_final.def sdc/rob_top.common.sdc $@

handoff-liberty-top: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/rob_top/rob_top_$(corner).lib)

# standalone constraints
# Each level's parasitics are extracted from its final DEF as sign-off extracts them. A timing session
# for each mode and corner then reads the project's constraints with sign-off's helper, and
# flow/handoff/constraints.py writes them out with every port delay as a number for that corner.
# These sessions run in the open timer and extractor that sign-off runs, because the router's own
# chose other reference registers and gave the median net 12 to 14% more capacitance. The helper
# chooses its register in the main mode, and the other modes count from the same one.
HANDOFF_LEVELS := rob_bank rob_top
HANDOFF_MODES := func shift
HANDOFF_MAIN_MODE := $(firstword $(HANDOFF_MODES))
HANDOFF_SESSIONS ?= 4
HANDOFF_LIBRARY = $(HANDOFF_WORK)/liberty
HANDOFF_BUILD_rob_bank = $(HANDOFF_BANK)
HANDOFF_BUILD_rob_top = $(HANDOFF_TOP)
HANDOFF_LEFS_rob_top = views/pll/rob_pll.lef $(HANDOFF_BANK)/final/rob_bank.lef
HANDOFF_VIEWS_rob_top = views/pll/rob_pll_$(1).lib $(HANDOFF)/rob_bank/rob_bank_$(1).lib
HANDOFF_SDC_rob_bank_func = sdc/rob_bank.sdc
HANDOFF_SDC_rob_bank_shift = sdc/rob_bank.shift.sdc
HANDOFF_SDC_rob_top_func = sdc/rob_top.func.sdc
HANDOFF_SDC_rob_top_shift = sdc/rob_top.shift.sdc
# sign-off configuration of each level, for its port budgets: signoff/LEVEL$(HANDOFF_CONFIG_SUFFIX).toml
HANDOFF_CONFIG_SUFFIX ?=
HANDOFF_LIMITS_SUFFIX ?= $(HANDOFF_CONFIG_SUFFIX)
HANDOFF_STANDALONE := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level).$(mode).$(corner).sdc)))

# Sign-off reads the kit's sequential libraries without the when condition on the clock gates' first
# CLK to GCLK fall arc, and so do the sessions here. With the kit's own, shift, where SE is held by
# case analysis, came out with other registers nearest the mean arrival.
# $(call handoff_libs,CORNER,LEVEL)
handoff_libs = $(foreach lib,$($(call handoff_upper,$(1))_LIBS),\
	$(if $(findstring _SEQ_,$(lib)),$(HANDOFF_LIBRARY)/$(notdir $(lib)),$(lib))) $(MACRO_LIBS) $(call HANDOFF_VIEWS_$(2),$(1))
handoff_upper = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

$(HANDOFF_LIBRARY)/%.lib: $(LIB_DIR)/%.lib flow/handoff/clock_gate_liberty.py
	@mkdir -p $(dir $@)
	python3 flow/handoff/clock_gate_liberty.py $< $@

# An open-tool session fails, as a layout step does, on a constraint that matches nothing.
# $(call handoff_session,ENVIRONMENT,SCRIPT,LOG)
handoff_session = { $(1) openroad -threads 1 -no_splash -exit $(2) > $(3) 2>&1 || { tail -20 $(3); false; }; } \
	&& ! grep -E "^\[WARNING STA-[0-9]+\] .*(not found\.|does nothing)" $(3)

$(HANDOFF)/stamps/parasitics_%: FORCE
	$(call stamp,$@,$(HANDOFF_BUILD_$*)/6_final.def $(HANDOFF_LEFS_$*) flow/handoff/parasitics.tcl,\
		$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(firstword $(SS_LIBS)))

$(HANDOFF)/stamps/constraints_%: FORCE
	$(call stamp,$@,$(HANDOFF_SDC_$*_func) $(HANDOFF_SDC_$*_shift) $(wildcard sdc/rob_top.common.sdc) \
		$(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_VIEWS_$*,$(corner))) flow/handoff/port_delays.tcl,\
		$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_libs,$(corner),)))

# The top's constraints read the bank's views of the hand-off.
$(HANDOFF)/stamps/constraints_rob_top: $(HANDOFF_BANK_LIBS)

# $(call handoff_level,LEVEL)
define handoff_level
$(HANDOFF)/$(1)/$(1).spef: $(HANDOFF)/stamps/parasitics_$(1)
	@mkdir -p $(HANDOFF)/logs $$(dir $$@)
	@$$(call handoff_session,HANDOFF_DEF=$(HANDOFF_BUILD_$(1))/6_final.def HANDOFF_LEFS="$(HANDOFF_LEFS_$(1))" \
		HANDOFF_OUT=$$@.new,flow/handoff/parasitics.tcl,$(HANDOFF)/logs/$(1)_parasitics.log)
	@mv $$@.new $$@
endef

# The other modes take the main mode's registers at the same corner, from its table.
# $(call handoff_main,LEVEL,MODE,CORNER)
handoff_main = $(if $(filter-out $(HANDOFF_MAIN_MODE),$(2)),$(HANDOFF_WORK)/$(1).$(HANDOFF_MAIN_MODE).$(3).resolved)

# $(call handoff_mode,LEVEL,MODE,CORNER)
define handoff_mode
$(HANDOFF_WORK)/$(1).$(2).$(3).resolved: $(HANDOFF)/$(1)/$(1).spef $(HANDOFF)/stamps/constraints_$(1) \
		$(filter $(HANDOFF_LIBRARY)/%,$(call handoff_libs,$(3),$(1))) $(call handoff_main,$(1),$(2),$(3))
	@mkdir -p $(HANDOFF)/logs $(HANDOFF_WORK)
	@$$(call handoff_session,HANDOFF_DEF=$(HANDOFF_BUILD_$(1))/6_final.def HANDOFF_LEFS="$(HANDOFF_LEFS_$(1))" \
		HANDOFF_LIBS="$(strip $(call handoff_libs,$(3),$(1)))" HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1).spef \
		$(if $(call handoff_main,$(1),$(2),$(3)),HANDOFF_MAIN=$(call handoff_main,$(1),$(2),$(3)) HANDOFF_MAIN_MODE=$(HANDOFF_MAIN_MODE)) \
		HANDOFF_SDC=$(HANDOFF_SDC_$(1)_$(2)) HANDOFF_OUT=$$@.new,flow/handoff/port_delays.tcl,$(HANDOFF)/logs/$(1)_$(2)_$(3).log)
	@mv $$@.new $$@
	@grep -E "^\w+: (\w+ at |the helper chose )" $(HANDOFF)/logs/$(1)_$(2)_$(3).log | sed 's/^/$(1) $(2) $(3) /'

$(HANDOFF)/$(1)/$(1).$(2).$(3).sdc: $(HANDOFF_WORK)/$(1).$(2).$(3).resolved flow/handoff/constraints.py \
		signoff/$(1)$(HANDOFF_CONFIG_SUFFIX).toml signoff/$(1)$(HANDOFF_LIMITS_SUFFIX).limits.toml
	python3 flow/handoff/constraints.py $(HANDOFF_SDC_$(1)_$(2)) $$< signoff/$(1)$(HANDOFF_CONFIG_SUFFIX).toml \
		$(1) $(2) $(3) $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_mode,$(level),$(mode),$(corner))))))

handoff-constraints: $(HANDOFF_STANDALONE)

# pin order, manifest and the other views
# The constraint sessions take one thread each, so several run side by side. The pin tables name the
# target that writes them.
HANDOFF_PINS_TARGET ?= handoff
HANDOFF_PINS_PRODUCT ?= $(HANDOFF_PRODUCT)
handoff-views: $(HANDOFF)/rob_top/rob_top.lef handoff-liberty-top
	$(MAKE) --no-print-directory -j $(HANDOFF_SESSIONS) handoff-constraints
	mkdir -p $(HANDOFF)/rob_bank $(HANDOFF)/rob_pll $(HANDOFF)/pins
	cp $(HANDOFF_TOP)/6_final.gds $(HANDOFF)/rob_top/rob_top.gds
	cp $(HANDOFF_TOP)/6_final.v $(HANDOFF)/rob_top/rob_top.v
	cp $(HANDOFF_TOP)/6_final.logic.v $(HANDOFF)/rob_top/rob_top.logic.v
	rm -f $(HANDOFF)/rob_top/rob_top.func.sdc $(HANDOFF)/rob_top/rob_top.shift.sdc $(HANDOFF)/rob_top/rob_top.common.sdc \
		$(HANDOFF)/rob_top/rob_top.view.sdc $(HANDOFF)/rob_bank/rob_bank.sdc
	cp $(HANDOFF_BANK)/6_final.gds $(HANDOFF)/rob_bank/rob_bank.gds
	cp $(HANDOFF_BANK)/final/rob_bank.lef $(HANDOFF)/rob_bank/
	cp $(HANDOFF_BANK)/6_final.v $(HANDOFF)/rob_bank/rob_bank.v
	cp $(HANDOFF_BANK)/6_final.logic.v $(HANDOFF)/rob_bank/rob_bank.logic.v
	cp views/pll/rob_pll.lef $(foreach corner,$(HANDOFF_CORNERS),views/pll/rob_pll_$(corner).lib) views/pll/rob_pll_model.v \
		$(HANDOFF)/rob_pll/
	rm -f $(HANDOFF)/pins/*.rst
	python3 flow/handoff/pins.py $(HANDOFF_TOP)/6_final.def rob_top $(HANDOFF)/pins $(HANDOFF_PINS_TARGET) "$(HANDOFF_PINS_PRODUCT)"
	python3 flow/handoff/pins.py $(HANDOFF_BANK)/6_final.def rob_bank $(HANDOFF)/pins $(HANDOFF_PINS_TARGET) "$(HANDOFF_PINS_PRODUCT)"
	HANDOFF_RELEASE=$(HANDOFF_RELEASE) HANDOFF_PRODUCT="$(HANDOFF_PRODUCT)" python3 flow/handoff/manifest.py $(HANDOFF) \
		> $(HANDOFF_WORK)/MANIFEST
	mv $(HANDOFF_WORK)/MANIFEST $(HANDOFF)/MANIFEST
	cut -f 1,2,3,4 $(HANDOFF)/MANIFEST | column -t -s "$$(printf '\t')"

# pin order of the compact derivative against release 1.1
# The order and layers of the pins along every edge must be those of release 1.1, and so must the
# positions on the edges that keep their lengths (the top's west and east, the bank's spine edge).
# Another set of tables is named with PIN_ORDER_TABLES, such as build/handoff_2.0/pins.
PIN_ORDER_TABLES ?= doc/pins/compact
pin-order-compact:
	python3 flow/handoff/pin_order.py doc/pins $(wildcard $(PIN_ORDER_TABLES)/*.rst)

# The case's north table has two pins swapped. Positions may differ on that edge, so only the order
# comparison can catch it.
pin-order-compact-fails:
	@expect="$$(cat tests/cases/pin_order_swapped/expect)"; \
	out=$$(python3 flow/handoff/pin_order.py doc/pins tests/cases/pin_order_swapped/rob_top_north.rst \
		$(filter-out doc/pins/rob_top_north.rst,$(wildcard doc/pins/*.rst)) 2>&1); status=$$?; \
	echo "$$out"; \
	if [ $$status -eq 1 ] && grep -qF "$$expect" <<< "$$out"; then \
		echo "pin_order_swapped: failed as expected"; \
	else \
		echo "pin_order_swapped: no finding '$$expect'"; false; \
	fi
