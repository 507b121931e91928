.PHONY: duplicate-ack-source synth-bank-duplicate-ack place-bank-duplicate-ack final-bank-duplicate-ack \
	check-floorplan-bank-duplicate-ack equiv-bank-duplicate-ack placed-views-bank-duplicate-ack synth-top-duplicate-ack \
	place-top-duplicate-ack final-top-duplicate-ack gds-top-duplicate-ack duplicate-ack clean-duplicate-ack \
	early-bank-duplicate-ack early-top-duplicate-ack-ci

# release 1.3: path duplicates acknowledged, the sources of 1.2 with the 1.3 patches, built by the whole
# flow with the settings, outlines, floorplans, pins, grid and bump map of release 1.2
DUPLICATE_ACK ?= build/duplicate_ack
DUPLICATE_ACK_SRC := $(DUPLICATE_ACK)/src
DUPLICATE_ACK_BANK := $(DUPLICATE_ACK)/rob_bank
DUPLICATE_ACK_TOP := $(DUPLICATE_ACK)/rob_top

# fixes/rtl.patch gives every report a path of its row in turn and takes an APB write only at the edge
# at which apb_pready is high. Releases 3.0 and 1.4 take it with the 1.3 sources.
DUPLICATE_ACK_PATCHES ?= duplicate_ack/rtl.patch duplicate_ack/bench.patch fixes/rtl.patch

$(DUPLICATE_ACK)/stamps/source: $(SPARES_SRC)/applied FORCE
	$(call stamp,$@,$(SPARES_SRC)/applied $(DUPLICATE_ACK_PATCHES))

$(DUPLICATE_ACK_SRC)/applied: $(DUPLICATE_ACK)/stamps/source
	rm -rf $(DUPLICATE_ACK_SRC) && mkdir -p $(DUPLICATE_ACK_SRC)
	cp -r $(SPARES_SRC)/rtl $(SPARES_SRC)/tb $(SPARES_SRC)/model $(DUPLICATE_ACK_SRC)/
	@for patch in $(DUPLICATE_ACK_PATCHES); do \
		echo "patch $$patch"; \
		test -s $$patch || { echo "$$patch is missing or empty"; exit 1; }; \
		patch -s -p1 -d $(DUPLICATE_ACK_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cp $(DUPLICATE_ACK)/stamps/source $@

duplicate-ack-source: $(DUPLICATE_ACK_SRC)/applied

DUPLICATE_ACK_BANK_RTL = $(patsubst %,$(DUPLICATE_ACK_SRC)/%,$(BANK_RTL))

duplicate_ack_bank = $(MAKE) --no-print-directory BANK=$(DUPLICATE_ACK_BANK) BANK_SYNTH_RTL="$(DUPLICATE_ACK_BANK_RTL)" \
	BANK_EXTRA_SETTINGS="$(FULL_BANK_SETTINGS)" BANK_FINAL_FROM=5_eco CHECK_FLOORPLAN_DESIGN=rob_bank

synth-bank-duplicate-ack: duplicate-ack-source
	$(duplicate_ack_bank) synth-bank
place-bank-duplicate-ack: duplicate-ack-source
	$(duplicate_ack_bank) place-bank
final-bank-duplicate-ack: duplicate-ack-source
	$(duplicate_ack_bank) final-bank
check-floorplan-bank-duplicate-ack: duplicate-ack-source
	$(duplicate_ack_bank) check-floorplan-bank
equiv-bank-duplicate-ack: duplicate-ack-source
	$(duplicate_ack_bank) equiv-bank
placed-views-bank-duplicate-ack: duplicate-ack-source
	$(duplicate_ack_bank) $(DUPLICATE_ACK_BANK)/placed/rob_bank_ss.lib

# the constraints of the bank on its synthesis
early-bank-duplicate-ack: duplicate-ack-source
	$(duplicate_ack_bank) synth-bank
	signoff run signoff/rob_bank_duplicate_ack.toml --early $(DUPLICATE_ACK_BANK)/synth/rob_bank.v

# the top on the views of the 1.3 bank
DUPLICATE_ACK_TOP_RTL = $(patsubst %,$(DUPLICATE_ACK_SRC)/%,$(TOP_RTL)) $(DUPLICATE_ACK_SRC)/rtl/lib/rob_revision_bit.v

# $(call duplicate_ack_top_views,VIEWS,TOP) runs the top's rules on the 1.3 bank's views in VIEWS, in TOP.
duplicate_ack_top_views = $(MAKE) --no-print-directory BANK=$(DUPLICATE_ACK_BANK) TOP=$(or $(2),$(DUPLICATE_ACK_TOP)) \
	BANK_SYNTH_RTL="$(DUPLICATE_ACK_BANK_RTL)" BANK_EXTRA_SETTINGS="$(FULL_BANK_SETTINGS)" \
	TOP_SYNTH_RTL="$(DUPLICATE_ACK_TOP_RTL)" TOP_EXTRA_SETTINGS="$(FULL_TOP_SETTINGS) flow/rob_top/duplicate_ack.tcl" \
	ROB_BANK_LEF=$(1)/rob_bank.lef ROB_BANK_GDS=$(DUPLICATE_ACK_BANK)/6_final.gds \
	ROB_BANK_LIB_SS=$(1)/rob_bank_ss.lib ROB_BANK_LIB_TT=$(1)/rob_bank_tt.lib ROB_BANK_LIB_FF=$(1)/rob_bank_ff.lib
duplicate_ack_top = $(call duplicate_ack_top_views,$(DUPLICATE_ACK_BANK)/final)

synth-top-duplicate-ack: final-bank-duplicate-ack
	$(duplicate_ack_top) synth-top
place-top-duplicate-ack: final-bank-duplicate-ack
	$(duplicate_ack_top) place-top
final-top-duplicate-ack: final-bank-duplicate-ack
	$(duplicate_ack_top) final-top
gds-top-duplicate-ack: final-bank-duplicate-ack
	$(duplicate_ack_top) gds-top

duplicate-ack: gds-top-duplicate-ack

# the top synthesized against the placed bank's views in a folder of its own, with its constraints
# judged on that netlist
early-top-duplicate-ack-ci: placed-views-bank-duplicate-ack
	$(call duplicate_ack_top_views,$(DUPLICATE_ACK_BANK)/placed,$(DUPLICATE_ACK)/rob_top_early) synth-top
	signoff run signoff/rob_top_duplicate_ack.toml --early $(DUPLICATE_ACK)/rob_top_early/synth/rob_top.v

clean-duplicate-ack:
	rm -rf $(DUPLICATE_ACK)

# hand-off of release 1.3
# The island tables are written first, so that the manifest lists them, and the bump table of the top's
# floorplan must give the feed points of its sign-off configuration. The pin tables are written under the
# 1.2 target's name, because they must equal those of 1.2.
HANDOFF_DUPLICATE_ACK ?= build/handoff_1.3

.PHONY: handoff-1.3 handoff-views-duplicate-ack pin-tables-1.3
handoff-1.3:
	$(MAKE) --no-print-directory duplicate-ack
	$(MAKE) --no-print-directory handoff-views-duplicate-ack

handoff-views-duplicate-ack:
	@mkdir -p $(HANDOFF_DUPLICATE_ACK)/islands
	@for level in rob_bank rob_top; do \
		echo $(CELL_LEFS) | python3 flow/spares/islands.py $(DUPLICATE_ACK)/$$level/6_final.def $$level \
			$(DUPLICATE_ACK)/$$level/reports/spare_islands.txt $(HANDOFF_DUPLICATE_ACK)/islands 1.3 handoff-1.3 || exit 1; \
	done
	python3 flow/rob_top/bump_sources.py --check signoff/rob_top_duplicate_ack.toml $(DUPLICATE_ACK_TOP)/reports/bumps.csv
	$(MAKE) --no-print-directory handoff-views HANDOFF=$(HANDOFF_DUPLICATE_ACK) HANDOFF_TOP=$(DUPLICATE_ACK_TOP) \
		HANDOFF_BANK=$(DUPLICATE_ACK_BANK) HANDOFF_RELEASE=1.3 \
		HANDOFF_PRODUCT="full-size product with spare islands, path duplicates acknowledged" \
		HANDOFF_PINS_PRODUCT="full-size product with spare islands" HANDOFF_CONFIG_SUFFIX=_duplicate_ack \
		HANDOFF_LIMITS_SUFFIX= HANDOFF_PINS_TARGET=handoff-1.2

# the 1.3 pin tables against the 1.2 ones, line by line, and in order against 1.1
pin-tables-1.3:
	@status=0; \
	for table in doc/pins/full/*.rst; do \
		built=$(HANDOFF_DUPLICATE_ACK)/pins/$$(basename $$table); \
		if [ ! -f $$built ]; then echo "$$built is missing"; status=1; \
		elif cmp -s $$table $$built; then echo "$$(basename $$table): equal to 1.2"; \
		else echo "$$(basename $$table): differs from 1.2"; diff $$table $$built | head -5; status=1; fi; \
	done; \
	test $$status -eq 0
	python3 flow/handoff/pin_order.py doc/pins $(wildcard $(HANDOFF_DUPLICATE_ACK)/pins/*.rst)

# pictures of the run records: the routed 1.3 top with its banks and the islands of both levels marked,
# and the routed 1.3 bank
.PHONY: picture-duplicate-ack
picture-duplicate-ack:
	$(MAKE) --no-print-directory -o $(DUPLICATE_ACK_TOP)/6_final.odb picture-top TOP=$(DUPLICATE_ACK_TOP) \
		ROB_BANK_DEF=$(DUPLICATE_ACK_BANK)/6_final.def PICTURE=runs/layout_1.3.png PICTURE_OPTIONS="-rd islands=1"
	klayout -zz -rd def_file=$(DUPLICATE_ACK_BANK)/6_final.def -rd png_file=runs/bank_1.3.png \
		-rd image_width=360 -r flow/spares/picture.py
