.PHONY: compact-source synth-bank-compact floorplan-bank-compact place-bank-compact route-bank-compact \
	final-bank-compact ci-bank-compact equiv-bank-compact check-floorplan-bank-compact early-bank-compact image-bank-compact picture-compact \
	synth-top-compact floorplan-top-compact place-top-compact final-top-compact gds-top-compact \
	early-top-compact-ci compact clean-compact

# release 2.0, the compact derivative: the sources of release 1.1 built by the whole flow at each
# level, in outlines of its own. The levels' own rules build it, with the build folders, sources and
# settings named here.
COMPACT := build/compact
COMPACT_BANK := $(COMPACT)/rob_bank
COMPACT_TOP := $(COMPACT)/rob_top
COMPACT_BANK_SETTINGS := flow/rob_bank/compact.tcl
COMPACT_TOP_SETTINGS := flow/rob_top/compact.tcl

compact_bank = $(MAKE) --no-print-directory BANK=$(COMPACT_BANK) BANK_SYNTH_RTL="$(ECO_BANK_RTL)" \
	BANK_EXTRA_SETTINGS=$(COMPACT_BANK_SETTINGS) BANK_FINAL_FROM=5_eco CHECK_FLOORPLAN_DESIGN=rob_bank_compact
# The bank's views are named on the command line, because the calling make exports those of release 1.0.
# $(call compact_top_views,FOLDER) runs the top's rules on the compact bank's views in FOLDER.
compact_top_views = $(MAKE) --no-print-directory BANK=$(COMPACT_BANK) TOP=$(COMPACT_TOP) BANK_SYNTH_RTL="$(ECO_BANK_RTL)" \
	BANK_EXTRA_SETTINGS=$(COMPACT_BANK_SETTINGS) TOP_SYNTH_RTL="$(ECO_TOP_RTL)" TOP_EXTRA_SETTINGS=$(COMPACT_TOP_SETTINGS) \
	ROB_BANK_LEF=$(1)/rob_bank.lef ROB_BANK_GDS=$(COMPACT_BANK)/6_final.gds \
	ROB_BANK_LIB_SS=$(1)/rob_bank_ss.lib ROB_BANK_LIB_TT=$(1)/rob_bank_tt.lib ROB_BANK_LIB_FF=$(1)/rob_bank_ff.lib
compact_top = $(call compact_top_views,$(COMPACT_BANK)/final)

compact-source: $(ECO_SRC)/applied

synth-bank-compact: compact-source
	$(compact_bank) synth-bank
floorplan-bank-compact: compact-source
	$(compact_bank) floorplan-bank
place-bank-compact: compact-source
	$(compact_bank) place-bank
route-bank-compact: compact-source
	$(compact_bank) route-bank
final-bank-compact: compact-source
	$(compact_bank) final-bank
equiv-bank-compact: compact-source
	$(compact_bank) equiv-bank
check-floorplan-bank-compact: compact-source
	$(compact_bank) check-floorplan-bank
image-bank-compact: compact-source
	$(compact_bank) image-bank

# pictures of the run records: the compact top with its banks, and the compact bank, where the 1.1
# bank's picture script draws the counters' upper halves in red and their low halves in green
picture-compact:
	$(MAKE) --no-print-directory -o $(COMPACT_TOP)/6_final.odb picture-top TOP=$(COMPACT_TOP) \
		ROB_BANK_DEF=$(COMPACT_BANK)/6_final.def PICTURE=runs/layout_compact.png
	klayout -zz -rd def_file=$(COMPACT_BANK)/6_final.def -rd png_file=runs/bank_compact.png -rd image_width=360 \
		-r eco/picture.py

early-bank-compact: compact-source
	$(compact_bank) place-bank
	signoff run signoff/rob_bank_compact.toml --early $(COMPACT_BANK)/3_place.def

# CI: the compact bank through global placement, with equivalence and the floorplan check
ci-bank-compact: compact-source
	$(compact_bank) equiv-bank check-floorplan-bank

synth-top-compact: final-bank-compact
	$(compact_top) synth-top
floorplan-top-compact: final-bank-compact
	$(compact_top) floorplan-top
place-top-compact: final-bank-compact
	$(compact_top) place-top
final-top-compact: final-bank-compact
	$(compact_top) final-top
gds-top-compact: final-bank-compact
	$(compact_top) gds-top

# the compact top's constraints on its netlist, synthesized against the placed compact bank
early-top-compact-ci: compact-source
	$(compact_bank) $(COMPACT_BANK)/placed/rob_bank_ss.lib
	$(call compact_top_views,$(COMPACT_BANK)/placed) synth-top
	signoff run signoff/rob_top_compact.toml --early $(COMPACT_TOP)/synth/rob_top.v

compact: gds-top-compact

clean-compact:
	rm -rf $(COMPACT)
