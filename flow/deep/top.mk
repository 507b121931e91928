.PHONY: synth-top-deep floorplan-top-deep place-top-deep route-top-deep final-top-deep gds-top-deep \
	early-top-deep-ci place-top-deep-early floorplan-top-deep-early ir-floorplan-top-deep bump-sources-top-deep \
	check-scan-ports-top-deep-fails

# the 3.0 top: the patched sources by the whole flow around four 3.0 banks, with the 1.2 top's settings
# and the 3.0 chain count over its own
DEEP_TOP_SETTINGS := flow/rob_top/spares.tcl flow/rob_top/full.tcl flow/rob_top/deep.tcl

# $(call deep_top_views,VIEWS,TOP) runs the top's rules on the 3.0 bank's views in VIEWS, in TOP.
deep_top_views = $(MAKE) --no-print-directory BANK=$(DEEP_BANK) TOP=$(or $(2),$(DEEP_TOP)) \
	BANK_SYNTH_RTL="$(DEEP_BANK_RTL)" BANK_EXTRA_SETTINGS="$(DEEP_BANK_SETTINGS)" \
	TOP_SYNTH_RTL="$(DEEP_TOP_RTL)" TOP_EXTRA_SETTINGS="$(DEEP_TOP_SETTINGS)" \
	ROB_BANK_LEF=$(1)/rob_bank.lef ROB_BANK_GDS=$(DEEP_BANK)/6_final.gds \
	ROB_BANK_LIB_SS=$(1)/rob_bank_ss.lib ROB_BANK_LIB_TT=$(1)/rob_bank_tt.lib ROB_BANK_LIB_FF=$(1)/rob_bank_ff.lib
deep_top = $(call deep_top_views,$(DEEP_BANK)/final)

synth-top-deep: final-bank-deep
	$(deep_top) synth-top
floorplan-top-deep: final-bank-deep
	$(deep_top) floorplan-top
place-top-deep: final-bank-deep
	$(deep_top) place-top
route-top-deep: final-bank-deep
	$(deep_top) route-top
final-top-deep: final-bank-deep
	$(deep_top) final-top
gds-top-deep: final-bank-deep
	$(deep_top) gds-top

# the top synthesized against the placed bank's views in a folder of its own, with its constraints
# judged on that netlist
DEEP_TOP_EARLY := $(DEEP)/rob_top_early
deep_top_early = $(call deep_top_views,$(DEEP_BANK)/placed,$(DEEP_TOP_EARLY))

early-top-deep-ci: placed-views-bank-deep
	$(deep_top_early) synth-top
	signoff run signoff/rob_top_deep.toml --early $(DEEP_TOP_EARLY)/synth/rob_top.v

# The same netlist is placed there before the bank is routed, to judge the top's placed timing. The
# placed bank has a slow view only, which is all that the floorplan and placement read.
floorplan-top-deep-early: placed-views-bank-deep
	$(deep_top_early) floorplan-top
place-top-deep-early: placed-views-bank-deep
	$(deep_top_early) place-top

# The floorplan must stop where the scan ports and the chain settings disagree: the 3.0 netlist is laid
# out with the 1.2 top's settings, whose banks have 16 chains.
DEEP_SCAN_PORTS_CASE := $(DEEP)/rob_top_scan_ports_case
check-scan-ports-top-deep-fails: placed-views-bank-deep
	$(deep_top_early) synth-top
	rm -rf $(DEEP_SCAN_PORTS_CASE) && mkdir -p $(DEEP_SCAN_PORTS_CASE)/logs
	cp -r $(DEEP_TOP_EARLY)/synth $(DEEP_SCAN_PORTS_CASE)/synth
	@if TOP=$(DEEP_SCAN_PORTS_CASE) TOP_EXTRA_SETTINGS="flow/rob_top/spares.tcl flow/rob_top/full.tcl" \
		ROB_BANK_LEF=$(DEEP_BANK)/placed/rob_bank.lef ROB_BANK_LIB_SS=$(DEEP_BANK)/placed/rob_bank_ss.lib \
		$(call layout,flow/rob_top/floorplan.tcl,$(DEEP_SCAN_PORTS_CASE)/logs/2_floorplan.log); then \
		echo "scan ports: the floorplan passed the 3.0 scan ports against 16 bank chains"; false; \
	elif grep -q "scan ports, against four banks of 16 chains" $(DEEP_SCAN_PORTS_CASE)/logs/2_floorplan.log; then \
		grep -o "[0-9]* scan ports, against .*" $(DEEP_SCAN_PORTS_CASE)/logs/2_floorplan.log; \
		echo "scan ports: the floorplan stopped as expected"; \
	else \
		echo "scan ports: the floorplan failed without its finding"; false; \
	fi

# drop of the top's supplies at floorplan, before the top has a sign-off run
# A bank draws what the 3.0 bank's sign-off run measured, and the whole top with its banks the plan's
# 190 mW. The SRAMs and the PLL draw what the 1.2 top's sign-off run gave each instance, because the
# 3.0 top has the same queues and PLL, and the top's own cells draw the rest. Like the 1.x rules, these
# read the floorplan in the build and rebuild nothing: the 3.0 top's by default, or another one made on
# the bank's views in DEEP_IR_TOP_VIEWS. The drop is judged by the OpenROAD rule, and the router's runs
# beside it for comparison.
DEEP_IR_TOP := $(DEEP)/ir_top
DEEP_IR_TOP_FLOORPLAN ?= $(DEEP_TOP)
DEEP_IR_TOP_VIEWS ?= $(DEEP_BANK)/final

ir-floorplan-top-deep:
	$(MAKE) --no-print-directory TOP=$(DEEP_IR_TOP_FLOORPLAN) ROB_BANK_LEF=$(DEEP_IR_TOP_VIEWS)/rob_bank.lef \
		IR_OUT=$(DEEP_IR_TOP) IR_LIMITS=signoff/rob_top_deep.limits.toml IR_TOTAL_MW=190 \
		IR_BANK_RUN=build/signoff/rob_bank_deep IR_TOP_RUN=build/signoff/rob_top_full IR_TOP_CONFIG=signoff/rob_top_deep.toml \
		ir-floorplan-top-openroad ir-floorplan-top

# sources of the 3.0 top's sign-off configuration from its floorplan's bumps
bump-sources-top-deep:
	@python3 flow/rob_top/bump_sources.py $(DEEP_TOP)/reports/bumps.csv

# pictures of the run records: the placed 3.0 bank and top, and the routed top with its banks and the
# islands of both levels marked
.PHONY: picture-deep
picture-deep:
	klayout -zz -rd def_file=$(DEEP_BANK)/3_place.def -rd png_file=runs/bank_deep_placed.png -rd image_width=360 \
		-r flow/spares/picture.py
	klayout -zz -rd def_file=$(DEEP_TOP)/3_place.def -rd bank_def=$(DEEP_BANK)/3_place.def -rd png_file=runs/top_deep_placed.png \
		-rd image_width=480 -r flow/rob_top/picture.py
	$(MAKE) --no-print-directory -o $(DEEP_TOP)/6_final.odb picture-top TOP=$(DEEP_TOP) \
		ROB_BANK_DEF=$(DEEP_BANK)/6_final.def PICTURE=runs/layout_deep.png PICTURE_OPTIONS="-rd islands=1"
