# Release 1.3 as metal revision 0x03 of the routed 1.2 layouts, with the patches duplicate_ack/rob_bank.eco
# and duplicate_ack/rob_top.eco and the scripts flow/duplicate_ack/patch_paths.tcl and worst_paths.py. The
# Makefile does not include this file, because the 1.3 layouts are made by the whole flow. These rules
# are those of flow/duplicate_ack/duplicate_ack.mk at commit 2a4efda, where they run.

# A changed net's wire may not end where no pin is. The stage lists such ends, and the release takes
# none.
# $(call metal_dead_ends,LEVEL_DIR)
define metal_dead_ends
	@test -s $(1)/reports/metal_nets_dead_ends.txt || { echo "dead ends: no list in $(1)/reports"; false; }
	@awk -F'\t' 'NR > 1 { print "dead end: " $$0; found = 1 } END { exit found }' $(1)/reports/metal_nets_dead_ends.txt
	@echo "dead ends: none on the changed nets of $(1)"
endef

duplicate_ack_bank = $(MAKE) --no-print-directory BANK=$(DUPLICATE_ACK_BANK) BANK_SYNTH_RTL="$(DUPLICATE_ACK_BANK_RTL)" \
	BANK_EXTRA_SETTINGS="$(FULL_BANK_SETTINGS)" BANK_FINAL_FROM=5_metal \
	METAL_BASE=$(FULL_BANK)/6_final.odb METAL_PATCH=duplicate_ack/rob_bank.eco

synth-bank-duplicate-ack: duplicate-ack-source
	$(duplicate_ack_bank) synth-bank
final-bank-duplicate-ack: duplicate-ack-source final-bank-full
	$(duplicate_ack_bank) synth-bank final-bank
masks-bank-duplicate-ack: final-bank-duplicate-ack
	$(call full_metal_masks,$(FULL_BANK)/6_final.def,$(DUPLICATE_ACK_BANK)/6_final.def,$(DUPLICATE_ACK_BANK)/reports/masks.txt)
	$(call metal_dead_ends,$(DUPLICATE_ACK_BANK))

# the patch that leaves a dead end must fail, naming the net and layer of its case
DUPLICATE_ACK_DEAD_END := $(DUPLICATE_ACK)/dead_end
duplicate-ack-dead-ends-fails: final-bank-full
	$(MAKE) --no-print-directory BANK=$(DUPLICATE_ACK_DEAD_END) BANK_SYNTH_RTL="$(DUPLICATE_ACK_BANK_RTL)" \
		BANK_EXTRA_SETTINGS="$(FULL_BANK_SETTINGS)" METAL_BASE=$(FULL_BANK)/6_final.odb \
		METAL_PATCH=tests/cases/metal_dead_end/rob_bank.eco $(DUPLICATE_ACK_DEAD_END)/5_metal.odb
	@if $(MAKE) --no-print-directory -s duplicate-ack-dead-ends-level LEVEL_DIR=$(DUPLICATE_ACK_DEAD_END) \
		> $(DUPLICATE_ACK_DEAD_END)/dead_ends.out 2>&1; then \
		cat $(DUPLICATE_ACK_DEAD_END)/dead_ends.out; echo "dead ends: the case passed"; false; \
	elif grep -qF "$$(cat tests/cases/metal_dead_end/expect)" $(DUPLICATE_ACK_DEAD_END)/dead_ends.out; then \
		cat $(DUPLICATE_ACK_DEAD_END)/dead_ends.out; echo "dead ends: the case failed as expected"; \
	else \
		cat $(DUPLICATE_ACK_DEAD_END)/dead_ends.out; echo "dead ends: the case failed without its finding"; false; \
	fi

.PHONY: duplicate-ack-dead-ends-level
duplicate-ack-dead-ends-level:
	$(call metal_dead_ends,$(LEVEL_DIR))

# the worst setup and hold path through each spare that the bank's patch used, at SS and FF
.PHONY: duplicate-ack-paths
duplicate-ack-paths: final-bank-duplicate-ack
	BANK=$(DUPLICATE_ACK_BANK) $(call layout,flow/duplicate_ack/patch_paths.tcl,$(DUPLICATE_ACK_BANK)/logs/patch_paths.log)
	@grep -H -m2 "slack" $(DUPLICATE_ACK_BANK)/reports/patch_paths_*.rpt

# the top on the views of the 1.3 bank
DUPLICATE_ACK_TOP_RTL = $(patsubst %,$(DUPLICATE_ACK_SRC)/%,$(TOP_RTL)) $(DUPLICATE_ACK_SRC)/rtl/lib/rob_revision_bit.v
duplicate_ack_top = $(MAKE) --no-print-directory BANK=$(DUPLICATE_ACK_BANK) TOP=$(DUPLICATE_ACK_TOP) \
	BANK_SYNTH_RTL="$(DUPLICATE_ACK_BANK_RTL)" BANK_EXTRA_SETTINGS="$(FULL_BANK_SETTINGS)" \
	TOP_SYNTH_RTL="$(DUPLICATE_ACK_TOP_RTL)" TOP_EXTRA_SETTINGS="$(FULL_TOP_SETTINGS)" \
	ROB_BANK_LEF=$(DUPLICATE_ACK_BANK)/final/rob_bank.lef ROB_BANK_GDS=$(DUPLICATE_ACK_BANK)/6_final.gds \
	ROB_BANK_LIB_SS=$(DUPLICATE_ACK_BANK)/final/rob_bank_ss.lib ROB_BANK_LIB_TT=$(DUPLICATE_ACK_BANK)/final/rob_bank_tt.lib \
	ROB_BANK_LIB_FF=$(DUPLICATE_ACK_BANK)/final/rob_bank_ff.lib FINAL_FROM=5_metal \
	METAL_BASE=$(FULL_TOP)/6_final.odb METAL_PATCH=duplicate_ack/rob_top.eco

synth-top-duplicate-ack: final-bank-duplicate-ack
	$(duplicate_ack_top) synth-top
gds-top-duplicate-ack: final-bank-duplicate-ack gds-top-full
	$(duplicate_ack_top) synth-top gds-top

masks-top-duplicate-ack: gds-top-duplicate-ack
	$(call full_metal_masks,$(FULL_TOP)/6_final.def,$(DUPLICATE_ACK_TOP)/6_final.def,$(DUPLICATE_ACK_TOP)/reports/masks.txt)
	$(call metal_dead_ends,$(DUPLICATE_ACK_TOP))

duplicate-ack: masks-bank-duplicate-ack masks-top-duplicate-ack

clean-duplicate-ack:
	rm -rf $(DUPLICATE_ACK)

# hand-off of release 1.3
# The island tables mark the spares that the revision used, and the metal tables give those spares and
# the masks that the revision changed at each level. They are written first, so that the manifest lists
# them. The pin tables are written under the 1.2 target's name, because they must equal those of 1.2.
HANDOFF_DUPLICATE_ACK ?= build/handoff_1.3

.PHONY: handoff-1.3 handoff-views-duplicate-ack pin-tables-1.3
handoff-1.3:
	$(MAKE) --no-print-directory duplicate-ack
	$(MAKE) --no-print-directory handoff-views-duplicate-ack

handoff-views-duplicate-ack:
	@mkdir -p $(HANDOFF_DUPLICATE_ACK)/islands $(HANDOFF_DUPLICATE_ACK)/metal
	@for level in rob_bank rob_top; do \
		echo $(CELL_LEFS) | python3 flow/spares/islands.py $(DUPLICATE_ACK)/$$level/6_final.def $$level \
			$(FULL)/$$level/reports/spare_islands.txt $(HANDOFF_DUPLICATE_ACK)/islands 1.3 handoff-1.3 \
			$(DUPLICATE_ACK)/$$level/reports/metal_used.txt || exit 1; \
	done
	python3 flow/handoff/metal_tables.py 1.3 handoff-1.3 $(HANDOFF_DUPLICATE_ACK)/metal \
		$(foreach level,rob_bank rob_top,$(level):$(DUPLICATE_ACK)/$(level)/reports/metal_patch.txt:$(DUPLICATE_ACK)/$(level)/reports/masks.txt)
	$(MAKE) --no-print-directory handoff-views HANDOFF=$(HANDOFF_DUPLICATE_ACK) HANDOFF_TOP=$(DUPLICATE_ACK_TOP) \
		HANDOFF_BANK=$(DUPLICATE_ACK_BANK) HANDOFF_RELEASE=1.3 \
		HANDOFF_PRODUCT="full-size product with spare islands, metal revision 0x03" \
		HANDOFF_PINS_PRODUCT="full-size product with spare islands" HANDOFF_CONFIG_SUFFIX=_duplicate_ack \
		HANDOFF_LIMITS_SUFFIX= HANDOFF_PINS_TARGET=handoff-1.2

# pictures of the run records: the 1.3 top with its banks and the islands of both levels marked, and
# the 1.3 bank with the spares that its patch used
.PHONY: picture-duplicate-ack
picture-duplicate-ack:
	$(MAKE) --no-print-directory -o $(DUPLICATE_ACK_TOP)/6_final.odb picture-top TOP=$(DUPLICATE_ACK_TOP) \
		ROB_BANK_DEF=$(DUPLICATE_ACK_BANK)/6_final.def PICTURE=runs/layout_duplicate_ack.png PICTURE_OPTIONS="-rd islands=1"
	klayout -zz -rd def_file=$(DUPLICATE_ACK_BANK)/6_final.def -rd png_file=runs/bank_duplicate_ack.png \
		-rd image_width=360 -rd used_file=$(DUPLICATE_ACK_BANK)/reports/metal_used.txt -r flow/spares/picture.py
