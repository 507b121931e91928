.PHONY: metal-source synth-bank-metal final-bank-metal masks-bank-metal clean-metal

# the metal-only trial on the routed 2.1 layouts: the patched RTL, the gate-level patches mapped onto
# spare cells by the metal stage of each level, and the masks that changed
METAL := build/metal
METAL_SRC := $(METAL)/src
METAL_BANK := $(METAL)/rob_bank
METAL_TOP := $(METAL)/rob_top
METAL_RTL_PATCHES := metal/rob_bank.patch metal/rob_top.patch

$(METAL)/stamps/source: $(SPARES_SRC)/applied FORCE
	$(call stamp,$@,$(SPARES_SRC)/applied $(METAL_RTL_PATCHES) metal/bench.patch)

$(METAL_SRC)/applied: $(METAL)/stamps/source
	rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	cp -r $(SPARES_SRC)/rtl $(SPARES_SRC)/tb $(SPARES_SRC)/model $(METAL_SRC)/
	@for patch in $(METAL_RTL_PATCHES) metal/bench.patch; do \
		echo "patch $$patch"; \
		patch -s -p1 -d $(METAL_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cp $(METAL)/stamps/source $@

metal-source: $(METAL_SRC)/applied

METAL_BANK_RTL = $(patsubst %,$(METAL_SRC)/%,$(BANK_RTL))

metal_bank = $(MAKE) --no-print-directory BANK=$(METAL_BANK) BANK_SYNTH_RTL="$(METAL_BANK_RTL)" \
	BANK_EXTRA_SETTINGS="$(SPARES_BANK_SETTINGS)" BANK_FINAL_FROM=5_metal \
	METAL_BASE=$(SPARES_BANK)/6_final.odb METAL_PATCH=metal/rob_bank.eco

synth-bank-metal: metal-source
	$(metal_bank) synth-bank
final-bank-metal: metal-source final-bank-spares
	$(metal_bank) synth-bank final-bank
# the masks that the trial changed, by layer
masks-bank-metal: final-bank-metal
	python3 flow/common/masks.py $(TECH_LEF) $(SPARES_BANK)/6_final.def $(METAL_BANK)/6_final.def \
		| tee $(METAL_BANK)/reports/masks.txt

clean-metal:
	rm -rf $(METAL)

# the top's trial, on the views of the bank's trial
METAL_TOP_RTL = $(patsubst %,$(METAL_SRC)/%,$(TOP_RTL)) $(METAL_SRC)/rtl/lib/rob_revision_bit.v
metal_top = $(MAKE) --no-print-directory BANK=$(METAL_BANK) TOP=$(METAL_TOP) BANK_SYNTH_RTL="$(METAL_BANK_RTL)" \
	BANK_EXTRA_SETTINGS="$(SPARES_BANK_SETTINGS)" TOP_SYNTH_RTL="$(METAL_TOP_RTL)" TOP_EXTRA_SETTINGS="$(SPARES_TOP_SETTINGS)" \
	ROB_BANK_LEF=$(METAL_BANK)/final/rob_bank.lef ROB_BANK_GDS=$(METAL_BANK)/6_final.gds \
	ROB_BANK_LIB_SS=$(METAL_BANK)/final/rob_bank_ss.lib ROB_BANK_LIB_TT=$(METAL_BANK)/final/rob_bank_tt.lib \
	ROB_BANK_LIB_FF=$(METAL_BANK)/final/rob_bank_ff.lib FINAL_FROM=5_metal \
	METAL_BASE=$(SPARES_TOP)/6_final.odb METAL_PATCH=metal/rob_top.eco

.PHONY: gds-top-metal masks-top-metal metal-trial
gds-top-metal: final-bank-metal gds-top-spares
	$(metal_top) synth-top gds-top

masks-top-metal: gds-top-metal
	python3 flow/common/masks.py $(TECH_LEF) $(SPARES_TOP)/6_final.def $(METAL_TOP)/6_final.def \
		| tee $(METAL_TOP)/reports/masks.txt

metal-trial: masks-bank-metal masks-top-metal
