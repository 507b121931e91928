.PHONY: synth-bank-full place-bank-full route-bank-full final-bank-full equiv-bank-full check-floorplan-bank-full \
	early-bank-full image-bank-full synth-top-full place-top-full route-top-full final-top-full gds-top-full \
	early-top-full-ci clean-full

# release 1.2, the full-size product: the sources of 2.1 built by the whole flow in the outlines of
# release 1.0, with the spare islands, revision byte and test-input trees of 2.1 and the answers of
# 1.2 in settings of its own over the spares' settings
FULL := build/full
FULL_BANK := $(FULL)/rob_bank
FULL_TOP := $(FULL)/rob_top
FULL_BANK_SETTINGS := flow/rob_bank/spares.tcl flow/rob_bank/full.tcl
FULL_TOP_SETTINGS := flow/rob_top/spares.tcl flow/rob_top/full.tcl

full_bank = $(MAKE) --no-print-directory BANK=$(FULL_BANK) BANK_SYNTH_RTL="$(ECO_BANK_RTL)" \
	BANK_EXTRA_SETTINGS="$(FULL_BANK_SETTINGS)" BANK_FINAL_FROM=5_eco CHECK_FLOORPLAN_DESIGN=rob_bank

synth-bank-full: compact-source
	$(full_bank) synth-bank
place-bank-full: compact-source
	$(full_bank) place-bank
route-bank-full: compact-source
	$(full_bank) route-bank
final-bank-full: compact-source
	$(full_bank) final-bank
equiv-bank-full: compact-source
	$(full_bank) equiv-bank
check-floorplan-bank-full: compact-source
	$(full_bank) check-floorplan-bank
image-bank-full: compact-source
	$(full_bank) image-bank

early-bank-full: compact-source
	$(full_bank) place-bank
	signoff run signoff/rob_bank_full.toml --early $(FULL_BANK)/3_place.def

# the top on the full-size bank's views
full_top_views = $(MAKE) --no-print-directory BANK=$(FULL_BANK) TOP=$(or $(2),$(FULL_TOP)) BANK_SYNTH_RTL="$(ECO_BANK_RTL)" \
	BANK_EXTRA_SETTINGS="$(FULL_BANK_SETTINGS)" TOP_SYNTH_RTL="$(SPARES_TOP_RTL)" TOP_EXTRA_SETTINGS="$(FULL_TOP_SETTINGS)" \
	ROB_BANK_LEF=$(1)/rob_bank.lef ROB_BANK_GDS=$(FULL_BANK)/6_final.gds \
	ROB_BANK_LIB_SS=$(1)/rob_bank_ss.lib ROB_BANK_LIB_TT=$(1)/rob_bank_tt.lib ROB_BANK_LIB_FF=$(1)/rob_bank_ff.lib
full_top = $(call full_top_views,$(FULL_BANK)/final)

synth-top-full: final-bank-full spares-source
	$(full_top) synth-top
place-top-full: final-bank-full spares-source
	$(full_top) place-top
route-top-full: final-bank-full spares-source
	$(full_top) route-top
final-top-full: final-bank-full spares-source
	$(full_top) final-top
gds-top-full: final-bank-full spares-source
	$(full_top) gds-top

# the 1.2 top's constraints on its netlist, synthesized against the placed bank in a folder of its own
early-top-full-ci: compact-source spares-source
	$(full_bank) $(FULL_BANK)/placed/rob_bank_ss.lib
	$(call full_top_views,$(FULL_BANK)/placed,$(FULL)/rob_top_early) synth-top
	signoff run signoff/rob_top_full.toml --early $(FULL)/rob_top_early/synth/rob_top.v

clean-full:
	rm -rf $(FULL)

# hand-off of release 1.2
# The island tables are written first, so that the manifest lists them, and the pin tables carry the
# product's own name.
HANDOFF_FULL ?= build/handoff_1.2

.PHONY: handoff-1.2 handoff-views-full pin-tables-1.2
handoff-1.2:
	$(MAKE) --no-print-directory gds-top-full
	$(MAKE) --no-print-directory handoff-views-full

# The tables of the pins that moved against release 1.1 read the 1.1 layouts, which make handoff
# builds first.
handoff-views-full:
	@mkdir -p $(HANDOFF_FULL)/islands $(HANDOFF_FULL)/moved
	@for level in rob_bank rob_top; do \
		echo $(CELL_LEFS) | python3 flow/spares/islands.py $(FULL)/$$level/6_final.def $$level \
			$(FULL)/$$level/reports/spare_islands.txt $(HANDOFF_FULL)/islands 1.2 handoff-1.2 || exit 1; \
	done
	@$(call need,$(ECO_BANK)/6_final.def $(ECO_TOP)/6_final.def)
	python3 flow/handoff/pins_moved.py $(ECO_TOP)/6_final.def $(FULL_TOP)/6_final.def rob_top "release 1.1" \
		"release 1.2" handoff-1.2 $(HANDOFF_FULL)/moved/rob_top.rst
	python3 flow/handoff/pins_moved.py $(ECO_BANK)/6_final.def $(FULL_BANK)/6_final.def rob_bank "release 1.1" \
		"release 1.2" handoff-1.2 $(HANDOFF_FULL)/moved/rob_bank.rst
	$(MAKE) --no-print-directory handoff-views HANDOFF=$(HANDOFF_FULL) HANDOFF_TOP=$(FULL_TOP) \
		HANDOFF_BANK=$(FULL_BANK) HANDOFF_RELEASE=1.2 HANDOFF_PRODUCT="full-size product with spare islands" \
		HANDOFF_CONFIG_SUFFIX=_full HANDOFF_LIMITS_SUFFIX= HANDOFF_PINS_TARGET=handoff-1.2

# the 1.2 pin tables against the 1.1 ones: order, layers and places along every edge
pin-tables-1.2:
	python3 flow/handoff/pin_order.py doc/pins $(wildcard $(HANDOFF_FULL)/pins/*.rst)

# pictures of the run records: the 1.2 top with its banks and the islands of both levels marked, and
# the trial bank with the spares that its patch used
.PHONY: picture-full
picture-full:
	$(MAKE) --no-print-directory -o $(FULL_TOP)/6_final.odb picture-top TOP=$(FULL_TOP) \
		ROB_BANK_DEF=$(FULL_BANK)/6_final.def PICTURE=runs/layout_full.png PICTURE_OPTIONS="-rd islands=1"
	klayout -zz -rd def_file=$(FULL_METAL)/rob_bank/6_final.def -rd png_file=runs/bank_full_metal_trial.png \
		-rd image_width=360 -rd used_file=$(FULL_METAL)/rob_bank/reports/metal_used.txt -r flow/spares/picture.py
