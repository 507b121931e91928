.PHONY: handoff handoff-views handoff-liberty-top

# hand-off views of both levels
# make handoff builds the layouts first where they are out of date. make handoff-views takes the
# layouts in the build as they stand, and another build is named with HANDOFF_TOP and HANDOFF_BANK.
HANDOFF ?= build/handoff
HANDOFF_TOP ?= $(TOP)
HANDOFF_BANK ?= $(BANK)
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_CORNERS := ss tt ff

# The bank goes first, because the top reads its views.
handoff:
	$(MAKE) --no-print-directory final-bank
	$(MAKE) --no-print-directory gds-top
	$(MAKE) --no-print-directory handoff-views

# views that the top's layout sessions write
# The stamp follows the contents of the final layout, the bank's and PLL's views and the scripts, and
# leaves the layout's own targets alone.
$(HANDOFF)/stamps/top: FORCE
	$(call stamp,$@,$(HANDOFF_TOP)/6_final.odb $(HANDOFF_TOP)/6_final.def $(HANDOFF_TOP)/6_final.spef \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BANK)/final/rob_bank_$(corner).lib views/pll/rob_pll_$(corner).lib) \
		sdc/rob_top.view.sdc sdc/rob_top.func.sdc sdc/rob_top.common.sdc \
		$(wildcard flow/handoff/*.tcl flow/handoff/*.py),$(SS_LIBS) $(TT_LIBS) $(FF_LIBS))

$(HANDOFF)/rob_top/rob_top.lef: $(HANDOFF)/stamps/top
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF)/logs $(dir $@)
	TOP_BUILD=$(HANDOFF_TOP) VIEW_OUT=$(HANDOFF_WORK) \
		$(call layout,flow/handoff/top_abstract.tcl,$(HANDOFF)/logs/rob_top_abstract.log)
	python3 flow/handoff/abstract_lef.py $(HANDOFF_WORK)/rob_top.abstract.lef $(HANDOFF_TOP)/6_final.def M9 $@

$(HANDOFF)/rob_top/rob_top_%.lib: $(HANDOFF)/stamps/top
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF)/logs $(dir $@)
	VIEW_CORNER=$* TOP_BUILD=$(HANDOFF_TOP) BANK_BUILD=$(HANDOFF_BANK) VIEW_OUT=$(HANDOFF_WORK) \
		$(call layout,flow/handoff/top_view.tcl,$(HANDOFF)/logs/rob_top_view_$*.log)
	python3 flow/handoff/liberty.py $(HANDOFF_WORK)/rob_top_$*.model.lib $(HANDOFF_WORK)/rob_top_$*.clock \
		$(HANDOFF_TOP)/6_final.def sdc/rob_top.common.sdc $@

handoff-liberty-top: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/rob_top/rob_top_$(corner).lib)

# copies, pin order and manifest
handoff-views: $(HANDOFF)/rob_top/rob_top.lef handoff-liberty-top
	mkdir -p $(HANDOFF)/rob_bank $(HANDOFF)/rob_pll $(HANDOFF)/pins
	cp $(HANDOFF_TOP)/6_final.gds $(HANDOFF)/rob_top/rob_top.gds
	cp $(HANDOFF_TOP)/6_final.v $(HANDOFF)/rob_top/rob_top.v
	cp $(HANDOFF_TOP)/6_final.logic.v $(HANDOFF)/rob_top/rob_top.logic.v
	cp $(HANDOFF_TOP)/6_final.spef $(HANDOFF)/rob_top/rob_top.spef
	cp sdc/rob_top.func.sdc sdc/rob_top.shift.sdc sdc/rob_top.common.sdc sdc/rob_top.view.sdc $(HANDOFF)/rob_top/
	cp $(HANDOFF_BANK)/6_final.gds $(HANDOFF)/rob_bank/rob_bank.gds
	cp $(HANDOFF_BANK)/final/rob_bank.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BANK)/final/rob_bank_$(corner).lib) \
		$(HANDOFF)/rob_bank/
	cp $(HANDOFF_BANK)/6_final.v $(HANDOFF)/rob_bank/rob_bank.v
	cp $(HANDOFF_BANK)/6_final.logic.v $(HANDOFF)/rob_bank/rob_bank.logic.v
	cp $(HANDOFF_BANK)/6_final.spef $(HANDOFF)/rob_bank/rob_bank.spef
	cp sdc/rob_bank.sdc $(HANDOFF)/rob_bank/
	cp views/pll/rob_pll.lef $(foreach corner,$(HANDOFF_CORNERS),views/pll/rob_pll_$(corner).lib) views/pll/rob_pll_model.v \
		$(HANDOFF)/rob_pll/
	rm -f $(HANDOFF)/pins/*.rst
	python3 flow/handoff/pins.py $(HANDOFF_TOP)/6_final.def rob_top $(HANDOFF)/pins
	python3 flow/handoff/pins.py $(HANDOFF_BANK)/6_final.def rob_bank $(HANDOFF)/pins
	python3 flow/handoff/manifest.py $(HANDOFF) > $(HANDOFF_WORK)/MANIFEST
	mv $(HANDOFF_WORK)/MANIFEST $(HANDOFF)/MANIFEST
	cut -f 1,2,3,4 $(HANDOFF)/MANIFEST | column -t -s "$$(printf '\t')"
