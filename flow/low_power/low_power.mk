.PHONY: low-power-source clean-low-power synth-bank-low-power floorplan-bank-low-power place-bank-low-power \
	route-bank-low-power final-bank-low-power equiv-bank-low-power equiv-placed-bank-low-power \
	check-floorplan-bank-low-power early-bank-low-power placed-views-bank-low-power

# release 1.4, power at sustained load: the sources of 1.3 with a patch for power, built by the whole
# flow in the outlines, SRAM places, pins and bump map of release 1.2
LOW_POWER ?= build/low_power
LOW_POWER_SRC := $(LOW_POWER)/src
LOW_POWER_BANK := $(LOW_POWER)/rob_bank
LOW_POWER_TOP := $(LOW_POWER)/rob_top
LOW_POWER_PATCHES ?= low_power/rtl.patch low_power/bench.patch

# The 1.3 directed bench is copied in beside the 1.3 bench, so that the bench patch changes the ID in both.
$(LOW_POWER)/stamps/source: $(DUPLICATE_ACK_SRC)/applied FORCE
	$(call stamp,$@,$(DUPLICATE_ACK_SRC)/applied checks/duplicate_ack_tb.sv $(LOW_POWER_PATCHES))

$(LOW_POWER_SRC)/applied: $(LOW_POWER)/stamps/source
	rm -rf $(LOW_POWER_SRC) && mkdir -p $(LOW_POWER_SRC)/checks
	cp -r $(DUPLICATE_ACK_SRC)/rtl $(DUPLICATE_ACK_SRC)/tb $(DUPLICATE_ACK_SRC)/model $(LOW_POWER_SRC)/
	cp checks/duplicate_ack_tb.sv $(LOW_POWER_SRC)/checks/
	@for patch in $(LOW_POWER_PATCHES); do \
		echo "patch $$patch"; \
		test -s $$patch || { echo "$$patch is missing or empty"; exit 1; }; \
		patch -s -p1 -d $(LOW_POWER_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cp $(LOW_POWER)/stamps/source $@

low-power-source: $(LOW_POWER_SRC)/applied

LOW_POWER_BANK_RTL = $(patsubst %,$(LOW_POWER_SRC)/%,$(BANK_RTL))
LOW_POWER_TOP_RTL = $(patsubst %,$(LOW_POWER_SRC)/%,$(TOP_RTL)) $(LOW_POWER_SRC)/rtl/lib/rob_revision_bit.v

clean-low-power:
	rm -rf $(LOW_POWER)

# the 1.4 bank: the 1.2 bank with its settings, whose grid holds the drop at sustained load
LOW_POWER_BANK_SETTINGS := flow/rob_bank/spares.tcl flow/rob_bank/full.tcl

low_power_bank = $(MAKE) --no-print-directory BANK=$(LOW_POWER_BANK) BANK_SYNTH_RTL="$(LOW_POWER_BANK_RTL)" \
	BANK_EXTRA_SETTINGS="$(LOW_POWER_BANK_SETTINGS)" BANK_FINAL_FROM=5_eco CHECK_FLOORPLAN_DESIGN=rob_bank

synth-bank-low-power: low-power-source
	$(low_power_bank) synth-bank
floorplan-bank-low-power: low-power-source
	$(low_power_bank) floorplan-bank
place-bank-low-power: low-power-source
	$(low_power_bank) place-bank
route-bank-low-power: low-power-source
	$(low_power_bank) route-bank
final-bank-low-power: low-power-source
	$(low_power_bank) final-bank
check-floorplan-bank-low-power: low-power-source
	$(low_power_bank) check-floorplan-bank

# the first synthesis against the patched sources, and the placed netlist, each in a folder of its own
equiv-bank-low-power: export RTL_FILES = $(LOW_POWER_BANK_RTL)
equiv-bank-low-power: synth-bank-low-power
	$(call equivalence,rob_bank,$(LOW_POWER_BANK)/synth/rob_bank.v,$(LOW_POWER_BANK)/synth,$(LOW_POWER_BANK)/equivalence_synth)
equiv-placed-bank-low-power: low-power-source
	$(low_power_bank) equiv-bank

early-bank-low-power: low-power-source
	$(low_power_bank) place-bank
	signoff run signoff/rob_bank_low_power.toml --early $(LOW_POWER_BANK)/3_place.def

# views of the placed bank, for the top's synthesis and early checks
placed-views-bank-low-power: low-power-source
	$(low_power_bank) $(LOW_POWER_BANK)/placed/rob_bank_ss.lib

# the X loop's own worst slack on the placed or final bank, at SS
.PHONY: loop-slack-bank-low-power
loop-slack-bank-low-power: final-bank-low-power
	BANK=$(LOW_POWER_BANK) BANK_EXTRA_SETTINGS="$(LOW_POWER_BANK_SETTINGS)" \
		$(call layout,flow/rob_bank/loop_slack.tcl,$(LOW_POWER_BANK)/logs/6_final_loop.log)
	@grep "^loop:" $(LOW_POWER_BANK)/logs/6_final_loop.log

# placed slack of the write enables, the read enable and the X loop, on the 1.4 bank and on the 1.2
# bank, whose placement the 1.3 layouts of commit 2a4efda had
.PHONY: placed-paths-bank-low-power
placed-paths-bank-low-power: place-bank-low-power
	@for level in $(LOW_POWER_BANK) $(FULL_BANK); do \
		BANK=$$level BANK_EXTRA_SETTINGS="$(FULL_BANK_SETTINGS)" \
			$(call layout,flow/low_power/placed_paths.tcl,$$level/logs/3_place_paths.log) || exit 1; \
		echo "$$level:"; grep -E "^(ends:|worst slack)" $$level/logs/3_place_paths.log; \
	done

# the 1.4 top: the 1.2 top's settings with its own grid, around four 1.4 banks
.PHONY: synth-top-low-power floorplan-top-low-power place-top-low-power route-top-low-power final-top-low-power \
	gds-top-low-power early-top-low-power-ci floorplan-top-low-power-early place-top-low-power-early \
	ir-floorplan-bank-low-power ir-floorplan-top-low-power bump-sources-top-low-power
LOW_POWER_TOP_SETTINGS := flow/rob_top/spares.tcl flow/rob_top/full.tcl flow/rob_top/low_power.tcl

# $(call low_power_top_views,VIEWS,TOP) runs the top's rules on the 1.4 bank's views in VIEWS, in TOP.
low_power_top_views = $(MAKE) --no-print-directory BANK=$(LOW_POWER_BANK) TOP=$(or $(2),$(LOW_POWER_TOP)) \
	BANK_SYNTH_RTL="$(LOW_POWER_BANK_RTL)" BANK_EXTRA_SETTINGS="$(LOW_POWER_BANK_SETTINGS)" \
	TOP_SYNTH_RTL="$(LOW_POWER_TOP_RTL)" TOP_EXTRA_SETTINGS="$(LOW_POWER_TOP_SETTINGS)" \
	ROB_BANK_LEF=$(1)/rob_bank.lef ROB_BANK_GDS=$(LOW_POWER_BANK)/6_final.gds \
	ROB_BANK_LIB_SS=$(1)/rob_bank_ss.lib ROB_BANK_LIB_TT=$(1)/rob_bank_tt.lib ROB_BANK_LIB_FF=$(1)/rob_bank_ff.lib
low_power_top = $(call low_power_top_views,$(LOW_POWER_BANK)/final)

synth-top-low-power: final-bank-low-power
	$(low_power_top) synth-top
floorplan-top-low-power: final-bank-low-power
	$(low_power_top) floorplan-top
place-top-low-power: final-bank-low-power
	$(low_power_top) place-top
route-top-low-power: final-bank-low-power
	$(low_power_top) route-top
final-top-low-power: final-bank-low-power
	$(low_power_top) final-top
gds-top-low-power: final-bank-low-power
	$(low_power_top) gds-top

# the top synthesized against the placed bank's views in a folder of its own, with its constraints judged
# on that netlist, and placed there before the bank is routed
LOW_POWER_TOP_EARLY := $(LOW_POWER)/rob_top_early
low_power_top_early = $(call low_power_top_views,$(LOW_POWER_BANK)/placed,$(LOW_POWER_TOP_EARLY))

early-top-low-power-ci: placed-views-bank-low-power
	$(low_power_top_early) synth-top
	signoff run signoff/rob_top_low_power.toml --early $(LOW_POWER_TOP_EARLY)/synth/rob_top.v
floorplan-top-low-power-early: placed-views-bank-low-power
	$(low_power_top_early) floorplan-top
place-top-low-power-early: placed-views-bank-low-power
	$(low_power_top_early) place-top

# drop at floorplan, at the power that the plan expects of 1.4 at sustained load with no read skipped
# The bank's SRAMs draw the most that one SRAM drew in the 1.3 bank's steady-window run, with the charge
# of the limits, and its logic that run's logic power scaled by the cell areas of the two first
# syntheses. At the top each bank draws LOW_POWER_BANK_MW and the whole top LOW_POWER_TOP_MW, with the
# queue SRAMs and the PLL at what the 1.3 top's steady-window run gave them.
LOW_POWER_BANK_MW ?= 42.5
LOW_POWER_TOP_MW ?= 191.3
LOW_POWER_IR_BANK := $(LOW_POWER)/ir_bank
LOW_POWER_IR_SETTINGS = IR_DEF=$(LOW_POWER_BANK)/2_floorplan.def IR_LIMITS=signoff/rob_bank_low_power.limits.toml \
	IR_CONFIG=signoff/rob_bank_low_power.limits.toml IR_SYNTH=$(LOW_POWER_BANK)/synth/results.rpt \
	IR_REFERENCE_RUN=build/signoff/rob_bank_duplicate_ack_sustained IR_REFERENCE_SYNTH=$(DUPLICATE_ACK_BANK)/synth/results.rpt

ir-floorplan-bank-low-power: floorplan-bank-low-power
	@mkdir -p $(LOW_POWER_IR_BANK)
	$(LOW_POWER_IR_SETTINGS) IR_OUT=$(LOW_POWER_IR_BANK) openroad -threads $(THREADS) -no_splash -exit \
		flow/rob_bank/floorplan_ir.tcl > $(LOW_POWER_IR_BANK)/floorplan_ir.log 2>&1 \
		|| { tail -5 $(LOW_POWER_IR_BANK)/floorplan_ir.log; false; }
	grep "^ir " $(LOW_POWER_IR_BANK)/floorplan_ir.log

ir-floorplan-top-low-power:
	$(MAKE) --no-print-directory TOP=$(LOW_POWER_TOP_EARLY) ROB_BANK_LEF=$(LOW_POWER_BANK)/placed/rob_bank.lef \
		IR_OUT=$(LOW_POWER)/ir_top IR_LIMITS=signoff/rob_top_low_power.limits.toml IR_TOTAL_MW=$(LOW_POWER_TOP_MW) \
		IR_BANK_MW=$(LOW_POWER_BANK_MW) IR_BANK_RUN=build/signoff/rob_bank_duplicate_ack_sustained \
		IR_TOP_RUN=build/signoff/rob_top_duplicate_ack_sustained IR_TOP_CONFIG=signoff/rob_top_low_power.limits.toml \
		ir-floorplan-top-openroad

# sources of the 1.4 top's sign-off configuration from its floorplan's bumps
bump-sources-top-low-power:
	@python3 flow/rob_top/bump_sources.py $(LOW_POWER_TOP)/reports/bumps.csv

# power of the placed 1.4 bank and of the placed 1.2 bank, whose placement the 1.3 layouts of commit
# 2a4efda had, each with the steady-window activity of its release's sign-off run, at TT and without the charge that the limits add to each SRAM
.PHONY: placed-power-bank-low-power
placed-power-bank-low-power: place-bank-low-power
	@$(call need,build/signoff/rob_bank_low_power/activity/activity.tcl build/signoff/rob_bank_duplicate_ack_sustained/activity/activity.tcl)
	@for pair in $(LOW_POWER_BANK):rob_bank_low_power $(FULL_BANK):rob_bank_duplicate_ack_sustained; do \
		level=$${pair%%:*}; run=$${pair##*:}; \
		BANK=$$level PLACED_POWER_ACTIVITY=build/signoff/$$run/activity/activity.tcl openroad -threads $(THREADS) \
			-no_splash -exit -log $$level/logs/3_place_power.log flow/low_power/placed_power.tcl > /dev/null 2>&1 \
			|| { tail -5 $$level/logs/3_place_power.log; exit 1; }; \
		echo "$$level with the activity of $$run:"; grep -E "^(Group|Sequential|Combinational|Clock|Macro|Pad|Total)" $$level/logs/3_place_power.log; \
	done

# pictures of the run record: the routed 1.4 top with its banks and the islands of both levels marked,
# and the routed 1.4 bank
.PHONY: picture-low-power
picture-low-power:
	$(MAKE) --no-print-directory -o $(LOW_POWER_TOP)/6_final.odb picture-top TOP=$(LOW_POWER_TOP) \
		ROB_BANK_DEF=$(LOW_POWER_BANK)/6_final.def PICTURE=runs/layout_low_power.png PICTURE_OPTIONS="-rd islands=1"
	klayout -zz -rd def_file=$(LOW_POWER_BANK)/6_final.def -rd png_file=runs/bank_low_power.png \
		-rd image_width=360 -r flow/spares/picture.py
