.PHONY: picture-top synth-top floorplan-top place-top cts-top route-top eco-top final-top gds-top image-top check-keepout-top check-keepout-top-fails flat-timing-top early-top clean-top shell-top

# top
TOP := build/rob_top
export TOP
TOP_RTL := $(filter-out rtl/top/rob_pll.v,$(sort $(wildcard rtl/top/*.v))) $(sort $(wildcard rtl/lib/*.v))
TOP_SDC := sdc/rob_top.func.sdc sdc/rob_top.shift.sdc sdc/rob_top.common.sdc
# Another product synthesizes other sources and adds settings of its own over the top's.
TOP_SYNTH_RTL ?= $(TOP_RTL)
TOP_EXTRA_SETTINGS ?=
export TOP_EXTRA_SETTINGS
TOP_SETUP := flow/rob_top/settings.tcl flow/rob_top/setup.tcl $(TOP_SDC) $(TOP_EXTRA_SETTINGS)

# The bank and the PLL are black boxes at the top: both come in as cells of their own views.
# The bank's views are those that its flow publishes, and may be pointed elsewhere on the command line.
export ROB_BANK_LEF ?= $(BANK)/final/rob_bank.lef
export ROB_BANK_LIB_SS ?= $(BANK)/final/rob_bank_ss.lib
export ROB_BANK_LIB_TT ?= $(BANK)/final/rob_bank_tt.lib
export ROB_BANK_LIB_FF ?= $(BANK)/final/rob_bank_ff.lib
PLL_LEF := views/pll/rob_pll.lef
PLL_LIBS := views/pll/rob_pll_ss.lib views/pll/rob_pll_tt.lib views/pll/rob_pll_ff.lib
TOP_VIEWS := $(ROB_BANK_LEF) $(ROB_BANK_LIB_SS) $(ROB_BANK_LIB_TT) $(ROB_BANK_LIB_FF) $(PLL_LEF) $(PLL_LIBS)

$(TOP)/stamps/synth: FORCE
	$(call stamp,$@,$(TOP_SYNTH_RTL) tools/synth.tcl $(TOP_SDC) $(ROB_BANK_LIB_SS) views/pll/rob_pll_ss.lib,$(SS_LIBS) $(MACRO_LIBS) $(DONT_USE) $(SYNTH_EFFORT))

$(TOP)/synth/rob_top.v: export RTL_FILES = $(TOP_SYNTH_RTL)
$(TOP)/synth/rob_top.v: export SDC_FILE = sdc/rob_top.func.sdc
$(TOP)/synth/rob_top.v: export SYNTH_ASYNC_FLOPS = 1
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
	$(call stamp,$@,$< $(TOP_SETUP) $(TOP_VIEWS) flow/rob_top/place.tcl flow/common/scan.tcl flow/common/spares.tcl)

$(TOP)/3_place.odb: $(TOP)/stamps/place
	$(call layout,flow/rob_top/place.tcl,$(TOP)/logs/3_place.log)

$(TOP)/stamps/cts: $(TOP)/3_place.odb FORCE
	$(call stamp,$@,$< $(TOP_SETUP) $(TOP_VIEWS) flow/rob_top/clock.tcl)

$(TOP)/4_cts.odb: $(TOP)/stamps/cts
	$(call layout,flow/rob_top/clock.tcl,$(TOP)/logs/4_cts.log)

$(TOP)/stamps/route: $(TOP)/4_cts.odb FORCE
	$(call stamp,$@,$< $(TOP_SETUP) $(TOP_VIEWS) flow/rob_top/route.tcl)

$(TOP)/5_route.odb: $(TOP)/stamps/route
	$(call layout,flow/rob_top/route.tcl,$(TOP)/logs/5_route.log)

# ECO on the routed database, repaired on its extracted wires
$(TOP)/stamps/eco: $(TOP)/5_route.odb FORCE
	$(call stamp,$@,$< $(TOP_SETUP) $(TOP_VIEWS) flow/rob_top/eco.tcl flow/common/spares.tcl)

$(TOP)/5_eco.odb: $(TOP)/stamps/eco
	$(call layout,flow/rob_top/eco.tcl,$(TOP)/logs/5_eco.log)

# a metal-only change on spare cells, on a copy of the routed database that METAL_BASE names
METAL_BASE ?=
METAL_PATCH ?=
$(TOP)/stamps/metal: FORCE
	$(call stamp,$@,$(METAL_BASE) $(METAL_PATCH) $(TOP_SETUP) $(TOP_VIEWS) flow/rob_top/metal.tcl flow/common/metal.tcl flow/common/eco.tcl)

$(TOP)/5_metal.odb: $(TOP)/stamps/metal
	@mkdir -p $(TOP)/logs
	cp $(METAL_BASE) $(TOP)/5_base.odb
	@mkdir -p $(TOP)/reports
	cp $(dir $(METAL_BASE))reports/scan_chains.txt $(TOP)/reports/scan_chains.txt
	METAL_PATCH=$(METAL_PATCH) $(call layout,flow/rob_top/metal.tcl,$(TOP)/logs/5_metal.log)

# The final stage extracts and reports the database that the ECO made, or another one named here.
FINAL_FROM ?= 5_eco

$(TOP)/stamps/final: $(TOP)/$(FINAL_FROM).odb FORCE
	$(call stamp,$@,$< $(TOP_SETUP) $(TOP_VIEWS) flow/rob_top/final.tcl)

$(TOP)/6_final.odb: $(TOP)/stamps/final
	FINAL_FROM=$(FINAL_FROM) $(call layout,flow/rob_top/final.tcl,$(TOP)/logs/6_final.log)

# GDS of the top with the banks' and the kit's cells; the SRAM and the PLL have none
export ROB_BANK_GDS ?= $(BANK)/6_final.gds

$(TOP)/stamps/gds: $(TOP)/6_final.odb FORCE
	$(call stamp,$@,$(TOP)/6_final.def $(ROB_BANK_GDS) $(ROB_BANK_LEF) flow/rob_top/gds.py)

$(TOP)/6_final.gds: $(TOP)/stamps/gds
	klayout -zz -rd def_file=$(TOP)/6_final.def -rd gds_file=$@ -rd bank_gds=$(ROB_BANK_GDS) -r flow/rob_top/gds.py \
		> $(TOP)/logs/6_final_gds.log 2>&1 || { tail -5 $(TOP)/logs/6_final_gds.log; false; }
	grep "empty cells" $(TOP)/logs/6_final_gds.log

$(TOP)/reports/6_final.png: $(TOP)/6_final.odb flow/rob_top/image.py
	klayout -zz -rd def_file=$(TOP)/6_final.def -rd png_file=$@ -r flow/rob_top/image.py \
		> $(TOP)/logs/6_final_image.log 2>&1 || { tail -5 $(TOP)/logs/6_final_image.log; false; }

check-keepout-top: $(TOP)/6_final.odb
	klayout -zz -rd def_file=$(TOP)/6_final.def -r flow/rob_top/keepout.py > $(TOP)/logs/keepout.log 2>&1 \
		|| { grep "^keep-out" $(TOP)/logs/keepout.log; false; }
	grep "^keep-out (" $(TOP)/logs/keepout.log

# two layouts that break the keep-out, made from the final one; the check must fail on each
check-keepout-top-fails: $(TOP)/6_final.odb
	@mkdir -p $(TOP)/keepout_fails
	python3 flow/rob_top/keepout_cases.py $(TOP)/6_final.def $(TOP)/keepout_fails
	@for case in cell region; do \
		if klayout -zz -rd def_file=$(TOP)/keepout_fails/$$case.def -r flow/rob_top/keepout.py > $(TOP)/keepout_fails/$$case.log 2>&1; then \
			echo "$$case: the keep-out check passed a bad layout"; exit 1; \
		fi; \
		grep -q "^keep-out: " $(TOP)/keepout_fails/$$case.log || { echo "$$case: no finding"; exit 1; }; \
		echo "$$case: failed as expected, $$(grep -c '^keep-out: ' $(TOP)/keepout_fails/$$case.log) findings"; \
	done

# flat timing of both levels, each mode at each corner in a session of its own
FLAT_BANK_BUILD ?= $(BANK)

flat-timing-top: $(TOP)/6_final.odb
	@for mode in func shift; do for corner in ss ff; do \
		FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_BANK_BUILD=$(FLAT_BANK_BUILD) \
			$(call layout,flow/rob_top/flat_timing.tcl,$(TOP)/logs/flat_$${mode}_$$corner.log) || exit 1; \
		grep "^flat_$${mode}_$$corner " $(TOP)/logs/flat_$${mode}_$$corner.log || exit 1; \
	done; done

floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_place.odb
cts-top: $(TOP)/4_cts.odb
route-top: $(TOP)/5_route.odb
eco-top: $(TOP)/5_eco.odb
final-top: $(TOP)/6_final.odb
gds-top: $(TOP)/6_final.gds
image-top: $(TOP)/reports/6_final.png

early-top: $(TOP)/3_place.odb
	signoff run signoff/rob_top.toml --early $(TOP)/3_place.def

clean-top:
	rm -rf $(TOP)/synth $(TOP)/stamps $(TOP)/logs $(TOP)/reports $(TOP)/keepout_fails \
		$(TOP)/*.odb $(TOP)/*.def $(TOP)/*.v $(TOP)/*.spef $(TOP)/*.gds

# a layout session by hand on a saved stage: make shell-top SCRIPT=file.tcl
shell-top:
	$(call layout,$(SCRIPT),$(TOP)/logs/shell.log)

# the small picture of the routed top for the front page, committed with its run; the banks are
# drawn from the bank DEF named here, and a trial can write elsewhere with PICTURE=FILE
ROB_BANK_DEF ?= $(BANK)/6_final.def
PICTURE ?= runs/layout.png

picture-top: $(TOP)/6_final.odb $(ROB_BANK_DEF) flow/rob_top/picture.py
	@mkdir -p $(dir $(PICTURE))
	klayout -zz -rd def_file=$(TOP)/6_final.def -rd bank_def=$(ROB_BANK_DEF) -rd png_file=$(PICTURE) \
		-rd image_width=480 $(PICTURE_OPTIONS) -r flow/rob_top/picture.py
