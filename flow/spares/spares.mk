.PHONY: spares-source synth-bank-spares place-bank-spares route-bank-spares final-bank-spares ci-bank-spares \
	equiv-bank-spares early-bank-spares image-bank-spares clean-spares

# release 2.1, the compact product with spare islands: the compact settings with the spares' own over
# them, built by the whole flow at each level. The bank's sources are those of 1.1; the top's are 1.1's
# with the revision byte of spares/rtl.patch.
SPARES := build/spares
SPARES_SRC := $(SPARES)/src
SPARES_BANK := $(SPARES)/rob_bank
SPARES_TOP := $(SPARES)/rob_top
SPARES_BANK_SETTINGS := $(COMPACT_BANK_SETTINGS) flow/rob_bank/spares.tcl
SPARES_TOP_SETTINGS := $(COMPACT_TOP_SETTINGS) flow/rob_top/spares.tcl

$(SPARES)/stamps/source: $(ECO_SRC)/applied FORCE
	$(call stamp,$@,$(ECO_SRC)/applied spares/rtl.patch)

$(SPARES_SRC)/applied: $(SPARES)/stamps/source
	rm -rf $(SPARES_SRC) && mkdir -p $(SPARES_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(SPARES_SRC)/
	patch -s -p1 -d $(SPARES_SRC) --no-backup-if-mismatch < spares/rtl.patch
	cp $(SPARES)/stamps/source $@

spares-source: $(SPARES_SRC)/applied

SPARES_BANK_RTL = $(patsubst %,$(SPARES_SRC)/%,$(BANK_RTL))

spares_bank = $(MAKE) --no-print-directory BANK=$(SPARES_BANK) BANK_SYNTH_RTL="$(ECO_BANK_RTL)" \
	BANK_EXTRA_SETTINGS="$(SPARES_BANK_SETTINGS)" BANK_FINAL_FROM=5_eco CHECK_FLOORPLAN_DESIGN=rob_bank_compact

synth-bank-spares: compact-source
	$(spares_bank) synth-bank
place-bank-spares: compact-source
	$(spares_bank) place-bank
route-bank-spares: compact-source
	$(spares_bank) route-bank
final-bank-spares: compact-source
	$(spares_bank) final-bank
equiv-bank-spares: compact-source
	$(spares_bank) equiv-bank
image-bank-spares: compact-source
	$(spares_bank) image-bank

early-bank-spares: compact-source
	$(spares_bank) place-bank
	signoff run signoff/rob_bank_spares.toml --early $(SPARES_BANK)/3_place.def

clean-spares:
	rm -rf $(SPARES)

# the top on the spare bank's views
SPARES_TOP_RTL = $(patsubst %,$(SPARES_SRC)/%,$(TOP_RTL)) $(SPARES_SRC)/rtl/lib/rob_revision_bit.v
spares_top_views = $(MAKE) --no-print-directory BANK=$(SPARES_BANK) TOP=$(or $(2),$(SPARES_TOP)) BANK_SYNTH_RTL="$(ECO_BANK_RTL)" \
	BANK_EXTRA_SETTINGS="$(SPARES_BANK_SETTINGS)" TOP_SYNTH_RTL="$(SPARES_TOP_RTL)" TOP_EXTRA_SETTINGS="$(SPARES_TOP_SETTINGS)" \
	ROB_BANK_LEF=$(1)/rob_bank.lef ROB_BANK_GDS=$(SPARES_BANK)/6_final.gds \
	ROB_BANK_LIB_SS=$(1)/rob_bank_ss.lib ROB_BANK_LIB_TT=$(1)/rob_bank_tt.lib ROB_BANK_LIB_FF=$(1)/rob_bank_ff.lib
spares_top = $(call spares_top_views,$(SPARES_BANK)/final)

.PHONY: synth-top-spares place-top-spares route-top-spares final-top-spares gds-top-spares early-top-spares-ci
synth-top-spares: final-bank-spares spares-source
	$(spares_top) synth-top
place-top-spares: final-bank-spares spares-source
	$(spares_top) place-top
route-top-spares: final-bank-spares spares-source
	$(spares_top) route-top
final-top-spares: final-bank-spares spares-source
	$(spares_top) final-top
gds-top-spares: final-bank-spares spares-source
	$(spares_top) gds-top

# the 2.1 top's constraints on its netlist, synthesized against the placed spare bank in a folder of
# its own, so that the top's build keeps its netlist
early-top-spares-ci: compact-source spares-source
	$(spares_bank) $(SPARES_BANK)/placed/rob_bank_ss.lib
	$(call spares_top_views,$(SPARES_BANK)/placed,$(SPARES)/rob_top_early) synth-top
	signoff run signoff/rob_top_spares.toml --early $(SPARES)/rob_top_early/synth/rob_top.v

# pictures of the run records: the 2.1 top with its banks and the islands of both levels marked, the
# 2.1 bank with its spares, and the trial bank with the spares that its patch used
.PHONY: picture-spares
picture-spares:
	$(MAKE) --no-print-directory -o $(SPARES_TOP)/6_final.odb picture-top TOP=$(SPARES_TOP) \
		ROB_BANK_DEF=$(SPARES_BANK)/6_final.def PICTURE=runs/layout_spares.png PICTURE_OPTIONS="-rd islands=1"
	klayout -zz -rd def_file=$(SPARES_BANK)/6_final.def -rd png_file=runs/bank_spares.png -rd image_width=360 \
		-r flow/spares/picture.py
	klayout -zz -rd def_file=$(METAL)/rob_bank/6_final.def -rd png_file=runs/bank_metal_trial.png -rd image_width=360 \
		-rd used_file=$(METAL)/rob_bank/reports/metal_used.txt -r flow/spares/picture.py
