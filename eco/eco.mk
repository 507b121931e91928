.PHONY: eco-source synth-bank-eco synth-top-eco eco-bank eco-top clean-eco function-bank-eco function-top-eco checks-eco picture-eco picture-eco-bank

# release 1.1: the 1.0 sources with the patches applied, in a copy that the 1.1 builds read
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_BASE := $(sort $(wildcard rtl/*/*.v tb/*.sv model/*.sv))

$(ECO)/stamps/source: FORCE
	$(call stamp,$@,$(ECO_BASE) $(ECO_PATCHES))

$(ECO_SRC)/applied: $(ECO)/stamps/source
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
		echo "patch $$patch"; \
		patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cp $(ECO)/stamps/source $@

eco-source: $(ECO_SRC)/applied

# The layout rules of the ECO are left out of a make call whose TOP or BANK names an ECO build, as
# the checks' calls on the 1.1 layouts do, because the level's own rules then stand for the same files.
ifeq ($(filter $(ECO)/%,$(TOP) $(BANK)),)

# synthesis of the patched RTL, which sign-off of each 1.1 layout proves equal to it
ECO_BANK := $(ECO)/rob_bank
ECO_TOP := $(ECO)/rob_top
ECO_BANK_RTL = $(patsubst %,$(ECO_SRC)/%,$(BANK_RTL))
ECO_TOP_RTL = $(patsubst %,$(ECO_SRC)/%,$(TOP_RTL))

$(ECO_BANK)/stamps/synth: $(ECO_SRC)/applied FORCE
	$(call stamp,$@,$(ECO_BANK_RTL) tools/synth.tcl sdc/rob_bank.sdc,$(SS_LIBS) $(MACRO_LIBS) $(DONT_USE) $(SYNTH_EFFORT))

$(ECO_BANK)/synth/rob_bank.v: export RTL_FILES = $(ECO_BANK_RTL)
$(ECO_BANK)/synth/rob_bank.v: export SDC_FILE = sdc/rob_bank.sdc
$(ECO_BANK)/synth/rob_bank.v: $(ECO_BANK)/stamps/synth
	rm -rf $(ECO_BANK)/synth && mkdir -p $(ECO_BANK)/synth
	$(call synthesize,rob_bank,$(ECO_BANK)/synth)
	cat $(ECO_BANK)/synth/results.rpt

# The top's synthesis reads the 1.0 bank's views, because the bank's ports and pins do not change.
$(ECO_TOP)/stamps/synth: $(ECO_SRC)/applied FORCE
	$(call stamp,$@,$(ECO_TOP_RTL) tools/synth.tcl $(TOP_SDC) $(ROB_BANK_LIB_SS) views/pll/rob_pll_ss.lib,$(SS_LIBS) $(MACRO_LIBS) $(DONT_USE) $(SYNTH_EFFORT))

$(ECO_TOP)/synth/rob_top.v: export RTL_FILES = $(ECO_TOP_RTL)
$(ECO_TOP)/synth/rob_top.v: export SDC_FILE = sdc/rob_top.func.sdc
$(ECO_TOP)/synth/rob_top.v: export SYNTH_ASYNC_FLOPS = 1
$(ECO_TOP)/synth/rob_top.v: export MACRO_LIBS := $(MACRO_LIBS) views/pll/rob_pll_ss.lib $(ROB_BANK_LIB_SS)
$(ECO_TOP)/synth/rob_top.v: export MACRO_LEFS := $(MACRO_LEFS) $(PLL_LEF) $(ROB_BANK_LEF)
$(ECO_TOP)/synth/rob_top.v: $(ECO_TOP)/stamps/synth
	rm -rf $(ECO_TOP)/synth && mkdir -p $(ECO_TOP)/synth
	$(call synthesize,rob_top,$(ECO_TOP)/synth)
	grep -h -A8 "^Cells" $(ECO_TOP)/synth/results.rpt || cat $(ECO_TOP)/synth/results.rpt

synth-bank-eco: $(ECO_BANK)/synth/rob_bank.v
synth-top-eco: $(ECO_TOP)/synth/rob_top.v

# the patch logic of the bank's ECO, synthesized alone
$(ECO_BANK)/stamps/patch: FORCE
	$(call stamp,$@,eco/rob_bank_counters_upper.v eco/rob_bank_counters_upper.sdc tools/synth.tcl,$(SS_LIBS) $(DONT_USE) $(SYNTH_EFFORT) no clock gating)

$(ECO_BANK)/patch/rob_bank_counters_upper.v: export RTL_FILES = eco/rob_bank_counters_upper.v
$(ECO_BANK)/patch/rob_bank_counters_upper.v: export SDC_FILE = eco/rob_bank_counters_upper.sdc
$(ECO_BANK)/patch/rob_bank_counters_upper.v: export SYNTH_CLOCK_GATING = 0
$(ECO_BANK)/patch/rob_bank_counters_upper.v: $(ECO_BANK)/stamps/patch
	rm -rf $(ECO_BANK)/patch && mkdir -p $(ECO_BANK)/patch
	$(call synthesize,rob_bank_counters_upper,$(ECO_BANK)/patch)
	cat $(ECO_BANK)/patch/results.rpt

# bank ECO on the routed 1.0 database
# The ECO stage places, routes and saves the patch in one session, because the router's guides live
# only in it. It saves the globally routed database too, and the 1.0 final stage then writes the
# layout, views and parasitics of the routed one.
ECO_BANK_START := $(BANK)/6_final.odb $(BANK)/6_final.spef

$(ECO_BANK)/stamps/eco: $(ECO_BANK)/patch/rob_bank_counters_upper.v FORCE
	$(call stamp,$@,$(ECO_BANK_START) $< $(BANK_SETUP) eco/rob_bank.tcl eco/patch.tcl)

$(ECO_BANK)/5_route.odb: $(ECO_BANK)/stamps/eco
	@mkdir -p $(ECO_BANK)/logs
	ECO_BANK=$(ECO_BANK) ECO_PATCH=$(ECO_BANK)/patch/rob_bank_counters_upper.v \
		$(call layout,eco/rob_bank.tcl,$(ECO_BANK)/logs/5_eco.log)

$(ECO_BANK)/stamps/final: $(ECO_BANK)/5_route.odb FORCE
	$(call stamp,$@,$< $(BANK_SETUP) flow/rob_bank/final.tcl)

$(ECO_BANK)/6_final.odb: $(ECO_BANK)/stamps/final
	BANK=$(ECO_BANK) $(call layout,flow/rob_bank/final.tcl,$(ECO_BANK)/logs/6_final.log)

$(ECO_BANK)/stamps/views: $(ECO_BANK)/6_final.odb FORCE
	$(call stamp,$@,$< $(BANK_SETUP) flow/rob_bank/final.tcl flow/common/gds.py sdc/rob_bank.view.sdc)

$(ECO_BANK)/6_final.gds: $(ECO_BANK)/stamps/views
	klayout -zz -rd def_file=$(ECO_BANK)/6_final.def -rd gds_file=$@ -r flow/common/gds.py \
		> $(ECO_BANK)/logs/6_final_gds.log 2>&1 || { tail -5 $(ECO_BANK)/logs/6_final_gds.log; false; }
	grep "empty cells" $(ECO_BANK)/logs/6_final_gds.log

$(ECO_BANK)/final/rob_bank_%.lib: $(ECO_BANK)/stamps/views
	@mkdir -p $(ECO_BANK)/final
	BANK=$(ECO_BANK) VIEW_CORNER=$* $(call layout,flow/rob_bank/final.tcl,$(ECO_BANK)/logs/6_final_view_$*.log)

eco-bank: $(ECO_BANK)/synth/rob_bank.v $(ECO_BANK)/6_final.gds $(foreach corner,ss tt ff,$(ECO_BANK)/final/rob_bank_$(corner).lib)

# top ECO on the routed 1.0 database, with the bank's ECO views
$(ECO_TOP)/stamps/patch: FORCE
	$(call stamp,$@,eco/rob_top_identification.v eco/rob_top_identification.sdc tools/synth.tcl,$(SS_LIBS) $(DONT_USE) $(SYNTH_EFFORT) no clock gating)

$(ECO_TOP)/patch/rob_top_identification.v: export RTL_FILES = eco/rob_top_identification.v
$(ECO_TOP)/patch/rob_top_identification.v: export SDC_FILE = eco/rob_top_identification.sdc
$(ECO_TOP)/patch/rob_top_identification.v: export SYNTH_CLOCK_GATING = 0
$(ECO_TOP)/patch/rob_top_identification.v: $(ECO_TOP)/stamps/patch
	rm -rf $(ECO_TOP)/patch && mkdir -p $(ECO_TOP)/patch
	$(call synthesize,rob_top_identification,$(ECO_TOP)/patch)
	cat $(ECO_TOP)/patch/results.rpt

ECO_BANK_VIEWS := $(ECO_BANK)/final/rob_bank.lef $(foreach corner,ss tt ff,$(ECO_BANK)/final/rob_bank_$(corner).lib)

$(ECO_TOP)/stamps/eco: $(ECO_TOP)/patch/rob_top_identification.v eco-bank FORCE
	$(call stamp,$@,$(TOP)/6_final.odb $(TOP)/6_final.spef $< $(ECO_BANK_VIEWS) $(TOP_SETUP) $(PLL_LEF) $(PLL_LIBS) eco/rob_top.tcl eco/patch.tcl)

$(ECO_TOP)/6_final.odb: export ROB_BANK_LEF = $(ECO_BANK)/final/rob_bank.lef
$(ECO_TOP)/6_final.odb: export ROB_BANK_LIB_SS = $(ECO_BANK)/final/rob_bank_ss.lib
$(ECO_TOP)/6_final.odb: export ROB_BANK_LIB_TT = $(ECO_BANK)/final/rob_bank_tt.lib
$(ECO_TOP)/6_final.odb: export ROB_BANK_LIB_FF = $(ECO_BANK)/final/rob_bank_ff.lib
$(ECO_TOP)/6_final.odb: $(ECO_TOP)/stamps/eco
	@mkdir -p $(ECO_TOP)/logs $(ECO_TOP)/reports
	cp $(TOP)/reports/scan_chains.txt $(ECO_TOP)/reports/
	ECO_TOP=$(ECO_TOP) ECO_PATCH=$(ECO_TOP)/patch/rob_top_identification.v \
		$(call layout,eco/rob_top.tcl,$(ECO_TOP)/logs/6_final.log)

$(ECO_TOP)/stamps/gds: $(ECO_TOP)/6_final.odb FORCE
	$(call stamp,$@,$(ECO_TOP)/6_final.def $(ECO_BANK)/6_final.gds $(ECO_BANK)/final/rob_bank.lef flow/rob_top/gds.py)

$(ECO_TOP)/6_final.gds: export ROB_BANK_LEF = $(ECO_BANK)/final/rob_bank.lef
$(ECO_TOP)/6_final.gds: $(ECO_TOP)/stamps/gds
	klayout -zz -rd def_file=$(ECO_TOP)/6_final.def -rd gds_file=$@ -rd bank_gds=$(ECO_BANK)/6_final.gds \
		-r flow/rob_top/gds.py > $(ECO_TOP)/logs/6_final_gds.log 2>&1 || { tail -5 $(ECO_TOP)/logs/6_final_gds.log; false; }
	grep "empty cells" $(ECO_TOP)/logs/6_final_gds.log

eco-top: $(ECO_TOP)/synth/rob_top.v $(ECO_TOP)/6_final.gds

endif

clean-eco:
	rm -rf $(ECO)

# function checks of sign-off on the patched sources, for CI
function-bank-eco: $(ECO_SRC)/applied
	signoff run signoff/rob_bank_counters48.toml --only lock,design,bench --out $(CI)/rob_bank_counters48_function

function-top-eco: $(ECO_SRC)/applied
	signoff run signoff/rob_top_counters48.toml --only lock,design,bench --out $(CI)/rob_top_counters48_function

# the project's own checks on the 1.1 layouts
# The bank's starting utilization belongs to the 1.0 floorplan and synthesis, which the ECO keeps.
# The reset bench's RTL level runs on the patched sources.
checks-eco:
	$(MAKE) --no-print-directory checks CHECK_BANK=$(ECO_BANK) CHECK_TOP=$(ECO_TOP) BANK_SYNTH=$(BANK)/synth/rob_bank.v \
		SIGNOFF_BANK=build/signoff/rob_bank_counters48 SIGNOFF_TOP=build/signoff/rob_top_counters48 HANDOFF_CHECKED=$(HANDOFF) \
		RESET_RTL="$(ECO_BANK_RTL) $(ECO_TOP_RTL) $(PLL_MODEL) $(SRAM_MODEL) $(CHECKS)/cells/kit_R.v"

# the front-page picture of the 1.1 layouts
picture-eco:
	$(MAKE) --no-print-directory -o $(ECO_TOP)/6_final.odb picture-top TOP=$(ECO_TOP) ROB_BANK_DEF=$(ECO_BANK)/6_final.def

include eco/formal/formal.mk
include eco/bench.mk

# picture of the 1.1 bank with the ECO's cells, for its record
picture-eco-bank: $(ECO_BANK)/6_final.def eco/picture.py
	klayout -zz -rd def_file=$(ECO_BANK)/6_final.def -rd png_file=$(or $(PICTURE),runs/eco_bank.png) -rd image_width=480 \
		-r eco/picture.py
