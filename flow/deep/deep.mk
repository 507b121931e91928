.PHONY: deep-source clean-deep

# release 3.0, the deep-window derivative: a window of 512 segments on the sources of 1.3, built by the
# whole flow in outlines of its own
DEEP ?= build/deep
DEEP_SRC := $(DEEP)/src
DEEP_BANK := $(DEEP)/rob_bank
DEEP_TOP := $(DEEP)/rob_top
DEEP_PATCHES ?= deep/rtl.patch deep/bench.patch

# The 1.3 directed bench is copied in beside the 1.3 bench, so that the bench patch moves its offsets too.
$(DEEP)/stamps/source: $(DUPLICATE_ACK_SRC)/applied FORCE
	$(call stamp,$@,$(DUPLICATE_ACK_SRC)/applied checks/duplicate_ack_tb.sv $(DEEP_PATCHES))

$(DEEP_SRC)/applied: $(DEEP)/stamps/source
	rm -rf $(DEEP_SRC) && mkdir -p $(DEEP_SRC)/checks
	cp -r $(DUPLICATE_ACK_SRC)/rtl $(DUPLICATE_ACK_SRC)/tb $(DUPLICATE_ACK_SRC)/model $(DEEP_SRC)/
	cp checks/duplicate_ack_tb.sv $(DEEP_SRC)/checks/
	@for patch in $(DEEP_PATCHES); do \
		echo "patch $$patch"; \
		test -s $$patch || { echo "$$patch is missing or empty"; exit 1; }; \
		patch -s -p1 -d $(DEEP_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cp $(DEEP)/stamps/source $@

deep-source: $(DEEP_SRC)/applied

DEEP_BANK_RTL = $(patsubst %,$(DEEP_SRC)/%,$(BANK_RTL))
DEEP_TOP_RTL = $(patsubst %,$(DEEP_SRC)/%,$(TOP_RTL)) $(DEEP_SRC)/rtl/lib/rob_revision_bit.v

clean-deep:
	rm -rf $(DEEP)

# the 3.0 bank: the patched sources by the whole flow, with its own settings over those of the 1.2 bank
.PHONY: synth-bank-deep floorplan-bank-deep place-bank-deep route-bank-deep final-bank-deep \
	check-floorplan-bank-deep equiv-bank-deep equiv-placed-bank-deep image-bank-deep early-bank-deep \
	placed-views-bank-deep ir-floorplan-bank-deep

DEEP_BANK_SETTINGS := flow/rob_bank/spares.tcl flow/rob_bank/full.tcl flow/rob_bank/deep.tcl

deep_bank = $(MAKE) --no-print-directory BANK=$(DEEP_BANK) BANK_SYNTH_RTL="$(DEEP_BANK_RTL)" \
	BANK_EXTRA_SETTINGS="$(DEEP_BANK_SETTINGS)" BANK_FINAL_FROM=5_eco CHECK_FLOORPLAN_DESIGN=rob_bank_deep

synth-bank-deep: deep-source
	$(deep_bank) synth-bank
floorplan-bank-deep: deep-source
	$(deep_bank) floorplan-bank
place-bank-deep: deep-source
	$(deep_bank) place-bank
route-bank-deep: deep-source
	$(deep_bank) route-bank
final-bank-deep: deep-source
	$(deep_bank) final-bank
check-floorplan-bank-deep: deep-source
	$(deep_bank) check-floorplan-bank

# the first synthesis against the patched sources, and the placed netlist, each in a folder of its own
equiv-bank-deep: export RTL_FILES = $(DEEP_BANK_RTL)
equiv-bank-deep: synth-bank-deep
	$(call equivalence,rob_bank,$(DEEP_BANK)/synth/rob_bank.v,$(DEEP_BANK)/synth,$(DEEP_BANK)/equivalence_synth)
equiv-placed-bank-deep: deep-source
	$(deep_bank) equiv-bank

# picture of the placed bank
image-bank-deep: place-bank-deep
	klayout -zz -rd def_file=$(DEEP_BANK)/3_place.def -rd png_file=$(DEEP_BANK)/reports/3_place.png \
		-r flow/common/image.py > $(DEEP_BANK)/logs/image.log 2>&1 || { tail -5 $(DEEP_BANK)/logs/image.log; false; }

early-bank-deep: deep-source
	$(deep_bank) place-bank
	signoff run signoff/rob_bank_deep.toml --early $(DEEP_BANK)/3_place.def

# views of the placed bank, for the top's synthesis and early checks
placed-views-bank-deep: deep-source
	$(deep_bank) $(DEEP_BANK)/placed/rob_bank_ss.lib

# drop of the bank's supplies at floorplan
# The SRAMs draw the most that the 1.2 bank's sign-off run gave one of its SRAMs, with the extra power
# that the configuration charges each, and the logic draws that run's logic power scaled by the cell
# areas of the two first syntheses. The same session runs in OpenROAD, whose solver sign-off uses and
# which judges the grid, and in the router for comparison.
DEEP_IR := $(DEEP)/ir_bank
DEEP_IR_CONFIG ?= signoff/rob_bank_deep.toml
DEEP_IR_LIMITS ?= signoff/rob_bank_deep.limits.toml
DEEP_IR_REFERENCE ?= build/signoff/rob_bank_full
DEEP_IR_SETTINGS = IR_DEF=$(DEEP_BANK)/2_floorplan.def IR_LIMITS=$(DEEP_IR_LIMITS) \
	IR_CONFIG=$(DEEP_IR_CONFIG) IR_SYNTH=$(DEEP_BANK)/synth/results.rpt \
	IR_REFERENCE_RUN=$(DEEP_IR_REFERENCE) IR_REFERENCE_SYNTH=$(FULL_BANK)/synth/results.rpt

ir-floorplan-bank-deep: floorplan-bank-deep
	@mkdir -p $(DEEP_IR)/openroad $(DEEP_IR)/router
	$(DEEP_IR_SETTINGS) IR_OUT=$(DEEP_IR)/openroad openroad -threads $(THREADS) -no_splash -exit \
		flow/rob_bank/floorplan_ir.tcl > $(DEEP_IR)/openroad/floorplan_ir.log 2>&1 \
		|| { tail -5 $(DEEP_IR)/openroad/floorplan_ir.log; false; }
	grep "^ir " $(DEEP_IR)/openroad/floorplan_ir.log
	$(DEEP_IR_SETTINGS) IR_OUT=$(DEEP_IR)/router $(call layout,flow/rob_bank/floorplan_ir.tcl,$(DEEP_IR)/router/floorplan_ir.log)
	grep "^ir " $(DEEP_IR)/router/floorplan_ir.log

# the X loop's own worst slack on the final bank, with its extracted wires, at SS
.PHONY: loop-slack-bank-deep
loop-slack-bank-deep: final-bank-deep
	BANK=$(DEEP_BANK) BANK_EXTRA_SETTINGS="$(DEEP_BANK_SETTINGS)" \
		$(call layout,flow/rob_bank/loop_slack.tcl,$(DEEP_BANK)/logs/6_final_loop.log)
	@grep "^loop:" $(DEEP_BANK)/logs/6_final_loop.log
