.PHONY: full-metal-source synth-bank-full-metal final-bank-full-metal masks-bank-full-metal gds-top-full-metal \
	masks-top-full-metal full-metal-trial clean-full-metal

# the metal-only trial of release 1.2 on its routed layouts: the 2.1 samples, and at the top a delay
# cell from a channel island, mapped onto spare cells by the metal stage of each level, whose 1.2
# settings keep the standing wires of the changed nets
FULL_METAL := build/full_metal
FULL_METAL_SRC := $(FULL_METAL)/src
FULL_METAL_BANK := $(FULL_METAL)/rob_bank
FULL_METAL_TOP := $(FULL_METAL)/rob_top

$(FULL_METAL)/stamps/source: $(SPARES_SRC)/applied FORCE
	$(call stamp,$@,$(SPARES_SRC)/applied $(METAL_RTL_PATCHES) metal/bench.patch)

# The delay cell is a buffer, so the RTL takes the patches of the 2.1 trial alone.
$(FULL_METAL_SRC)/applied: $(FULL_METAL)/stamps/source
	rm -rf $(FULL_METAL_SRC) && mkdir -p $(FULL_METAL_SRC)
	cp -r $(SPARES_SRC)/rtl $(SPARES_SRC)/tb $(SPARES_SRC)/model $(FULL_METAL_SRC)/
	@for patch in $(METAL_RTL_PATCHES) metal/bench.patch; do \
		echo "patch $$patch"; \
		patch -s -p1 -d $(FULL_METAL_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cp $(FULL_METAL)/stamps/source $@

full-metal-source: $(FULL_METAL_SRC)/applied

# The masks of a level against its base, where every layer above M4 must keep its shapes.
# $(call full_metal_masks,BASE_DEF,TRIAL_DEF,REPORT)
define full_metal_masks
	python3 flow/common/masks.py $(TECH_LEF) $(1) $(2) > $(3) || { cat $(3); false; }
	cat $(3)
	awk -F'\t' '$$1 ~ /^(M[5-9]|V[4-8])$$/ { upper++; if ($$6 != "kept") { print "masks: " $$1 " changed above M4"; failed = 1 } } \
		END { if (upper == 0) { print "masks: no layer above M4 in $(3)"; failed = 1 } exit failed }' $(3)
endef

FULL_METAL_BANK_RTL = $(patsubst %,$(FULL_METAL_SRC)/%,$(BANK_RTL))

full_metal_bank = $(MAKE) --no-print-directory BANK=$(FULL_METAL_BANK) BANK_SYNTH_RTL="$(FULL_METAL_BANK_RTL)" \
	BANK_EXTRA_SETTINGS="$(FULL_BANK_SETTINGS)" BANK_FINAL_FROM=5_metal \
	METAL_BASE=$(FULL_BANK)/6_final.odb METAL_PATCH=metal/full/rob_bank.eco

synth-bank-full-metal: full-metal-source
	$(full_metal_bank) synth-bank
final-bank-full-metal: full-metal-source final-bank-full
	$(full_metal_bank) synth-bank final-bank
masks-bank-full-metal: final-bank-full-metal
	$(call full_metal_masks,$(FULL_BANK)/6_final.def,$(FULL_METAL_BANK)/6_final.def,$(FULL_METAL_BANK)/reports/masks.txt)

# the top's trial on the views of the bank's trial, with the sign-off entries that name its spares
FULL_METAL_TOP_RTL = $(patsubst %,$(FULL_METAL_SRC)/%,$(TOP_RTL)) $(FULL_METAL_SRC)/rtl/lib/rob_revision_bit.v
full_metal_top = $(MAKE) --no-print-directory BANK=$(FULL_METAL_BANK) TOP=$(FULL_METAL_TOP) \
	BANK_SYNTH_RTL="$(FULL_METAL_BANK_RTL)" BANK_EXTRA_SETTINGS="$(FULL_BANK_SETTINGS)" \
	TOP_SYNTH_RTL="$(FULL_METAL_TOP_RTL)" TOP_EXTRA_SETTINGS="$(FULL_TOP_SETTINGS)" \
	ROB_BANK_LEF=$(FULL_METAL_BANK)/final/rob_bank.lef ROB_BANK_GDS=$(FULL_METAL_BANK)/6_final.gds \
	ROB_BANK_LIB_SS=$(FULL_METAL_BANK)/final/rob_bank_ss.lib ROB_BANK_LIB_TT=$(FULL_METAL_BANK)/final/rob_bank_tt.lib \
	ROB_BANK_LIB_FF=$(FULL_METAL_BANK)/final/rob_bank_ff.lib FINAL_FROM=5_metal \
	METAL_BASE=$(FULL_TOP)/6_final.odb METAL_PATCH=metal/full/rob_top.eco

gds-top-full-metal: final-bank-full-metal gds-top-full
	$(full_metal_top) synth-top gds-top
	echo 'source flow/common/metal.tcl; metal_signoff_fill metal/full/rob_top.signoff \
		$(FULL_METAL_TOP)/reports/metal_patch.txt $(FULL_METAL_TOP)/reports/metal_signoff.toml' | tclsh /dev/stdin

masks-top-full-metal: gds-top-full-metal
	$(call full_metal_masks,$(FULL_TOP)/6_final.def,$(FULL_METAL_TOP)/6_final.def,$(FULL_METAL_TOP)/reports/masks.txt)

full-metal-trial: masks-bank-full-metal masks-top-full-metal

clean-full-metal:
	rm -rf $(FULL_METAL)
