.PHONY: synth-top floorplan-top place-top cts-top early-top clean-top

# top
TOP := build/rob_top
TOP_RTL := $(filter-out rtl/top/rob_pll.v,$(sort $(wildcard rtl/top/*.v))) $(sort $(wildcard rtl/lib/*.v))
TOP_SDC := sdc/rob_top.func.sdc sdc/rob_top.shift.sdc sdc/rob_top.common.sdc
TOP_SETUP := flow/rob_top/settings.tcl flow/rob_top/setup.tcl $(TOP_SDC)

# The bank and the PLL are black boxes at the top: both come in as cells of their own views.
# The bank's views are those that its flow publishes, and may be pointed elsewhere on the command line.
export ROB_BANK_LEF ?= $(BANK)/rob_bank.floorplan.lef
export ROB_BANK_LIB_SS ?= $(BANK)/final/rob_bank_ss.lib
export ROB_BANK_LIB_TT ?= $(BANK)/final/rob_bank_tt.lib
export ROB_BANK_LIB_FF ?= $(BANK)/final/rob_bank_ff.lib
PLL_LEF := views/pll/rob_pll.lef
PLL_LIBS := views/pll/rob_pll_ss.lib views/pll/rob_pll_tt.lib views/pll/rob_pll_ff.lib
TOP_VIEWS := $(ROB_BANK_LEF) $(ROB_BANK_LIB_SS) $(ROB_BANK_LIB_TT) $(ROB_BANK_LIB_FF) $(PLL_LEF) $(PLL_LIBS)

$(TOP)/stamps/synth: FORCE
	$(call stamp,$@,$(TOP_RTL) tools/synth.tcl $(TOP_SDC) $(ROB_BANK_LIB_SS) views/pll/rob_pll_ss.lib,$(SS_LIBS) $(MACRO_LIBS) $(DONT_USE) $(SYNTH_EFFORT))

$(TOP)/synth/rob_top.v: export RTL_FILES = $(TOP_RTL)
$(TOP)/synth/rob_top.v: export SDC_FILE = sdc/rob_top.func.sdc
$(TOP)/synth/rob_top.v: export MACRO_LIBS := $(MACRO_LIBS) views/pll/rob_pll_ss.lib $(ROB_BANK_LIB_SS)
$(TOP)/synth/rob_top.v: export MACRO_LEFS := $(MACRO_LEFS) $(PLL_LEF) $(ROB_BANK_LEF)
$(TOP)/synth/rob_top.v: $(TOP)/stamps/synth
	rm -rf $(TOP)/synth && mkdir -p $(TOP)/synth
	$(call synthesize,rob_top,$(TOP)/synth)
	grep -h -A8 "^Cells" $(TOP)/synth/results.rpt || cat $(TOP)/synth/results.rpt

synth-top: $(TOP)/synth/rob_top.v

$(TOP)/stamps/floorplan: $(TOP)/synth/rob_top.v FORCE
	$(call stamp,$@,$< $(TOP_SETUP) $(TOP_VIEWS) flow/rob_top/floorplan.tcl flow/rob_top/skid_registers.tcl flow/rob_top/pdn.tcl flow/common/scan.tcl)

$(TOP)/2_floorplan.odb: $(TOP)/stamps/floorplan
	@mkdir -p $(TOP)/logs
	$(call layout,flow/rob_top/floorplan.tcl,$(TOP)/logs/2_floorplan.log)

$(TOP)/stamps/place: $(TOP)/2_floorplan.odb FORCE
	$(call stamp,$@,$< $(TOP_SETUP) $(TOP_VIEWS) flow/rob_top/place.tcl flow/common/scan.tcl)

$(TOP)/3_place.odb: $(TOP)/stamps/place
	$(call layout,flow/rob_top/place.tcl,$(TOP)/logs/3_place.log)

$(TOP)/stamps/cts: $(TOP)/3_place.odb FORCE
	$(call stamp,$@,$< $(TOP_SETUP) $(TOP_VIEWS) flow/rob_top/clock.tcl)

$(TOP)/4_cts.odb: $(TOP)/stamps/cts
	$(call layout,flow/rob_top/clock.tcl,$(TOP)/logs/4_cts.log)

floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_place.odb
cts-top: $(TOP)/4_cts.odb

early-top: $(TOP)/3_place.odb
	signoff run signoff/rob_top.toml --early $(TOP)/3_place.def

clean-top:
	rm -rf $(TOP)/synth $(TOP)/stamps $(TOP)/logs $(TOP)/reports $(TOP)/*.odb $(TOP)/*.def $(TOP)/*.v
