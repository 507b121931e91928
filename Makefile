SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE all synth-bank floorplan-bank place-bank cts-bank route-bank final-bank \
	equiv-bank equiv-bank-fails check-floorplan-bank check-floorplan-fails image-bank early-bank ci-bank \
	model views-pll signoff clean-bank function-bank function-top early-top-ci ci shell-bank

all: final-bank

# kit
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_LIST := LVT RVT SLVT
corner_libs = $(foreach vt,$(VT_LIST),\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export SS_LIBS := $(strip $(call corner_libs,SS))
export TT_LIBS := $(strip $(call corner_libs,TT))
export FF_LIBS := $(strip $(call corner_libs,FF))
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export MACRO_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7*

include tools/tools.mk

# content stamps
# A stamp is rewritten only when the content of its inputs or settings changes, so a fresh
# checkout with new dates rebuilds nothing that is up to date.
# $(call stamp,STAMP,FILES,SETTINGS)
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# bank
BANK ?= build/rob_bank
export BANK
BANK_RTL := $(sort $(wildcard rtl/bank/*.v)) $(sort $(wildcard rtl/lib/*.v))
# Another product synthesizes other sources and adds settings of its own over the bank's.
BANK_SYNTH_RTL ?= $(BANK_RTL)
BANK_EXTRA_SETTINGS ?=
export BANK_EXTRA_SETTINGS
BANK_SETUP := flow/rob_bank/settings.tcl flow/rob_bank/setup.tcl sdc/rob_bank.sdc $(BANK_EXTRA_SETTINGS)

$(BANK)/stamps/synth: FORCE
	$(call stamp,$@,$(BANK_SYNTH_RTL) tools/synth.tcl sdc/rob_bank.sdc,$(SS_LIBS) $(MACRO_LIBS) $(DONT_USE) $(SYNTH_EFFORT))

$(BANK)/synth/rob_bank.v: $(BANK)/stamps/synth
	rm -rf $(BANK)/synth && mkdir -p $(BANK)/synth
	$(call synthesize,rob_bank,$(BANK)/synth)
	cat $(BANK)/synth/results.rpt

$(BANK)/synth/rob_bank.v: export RTL_FILES = $(BANK_SYNTH_RTL)
$(BANK)/synth/rob_bank.v: export SDC_FILE = sdc/rob_bank.sdc
synth-bank: $(BANK)/synth/rob_bank.v

$(BANK)/stamps/floorplan: $(BANK)/synth/rob_bank.v FORCE
	$(call stamp,$@,$< $(BANK_SETUP) flow/rob_bank/floorplan.tcl flow/rob_bank/pdn.tcl flow/common/scan.tcl)

$(BANK)/2_floorplan.odb: $(BANK)/stamps/floorplan
	@mkdir -p $(BANK)/logs
	$(call layout,flow/rob_bank/floorplan.tcl,$(BANK)/logs/2_floorplan.log)

$(BANK)/stamps/place: $(BANK)/2_floorplan.odb FORCE
	$(call stamp,$@,$< $(BANK_SETUP) flow/rob_bank/place.tcl flow/common/scan.tcl flow/common/spares.tcl)

$(BANK)/3_place.odb: $(BANK)/stamps/place
	$(call layout,flow/rob_bank/place.tcl,$(BANK)/logs/3_place.log)

$(BANK)/stamps/cts: $(BANK)/3_place.odb FORCE
	$(call stamp,$@,$< $(BANK_SETUP) flow/rob_bank/cts.tcl flow/common/scan.tcl)

$(BANK)/4_cts.odb: $(BANK)/stamps/cts
	$(call layout,flow/rob_bank/cts.tcl,$(BANK)/logs/4_cts.log)

$(BANK)/stamps/route: $(BANK)/4_cts.odb FORCE
	$(call stamp,$@,$< $(BANK_SETUP) flow/rob_bank/route.tcl)

$(BANK)/5_route.odb: $(BANK)/stamps/route
	$(call layout,flow/rob_bank/route.tcl,$(BANK)/logs/5_route.log)

# ECO on the routed database, repaired on its extracted wires, where a product's final stage starts from it
$(BANK)/stamps/eco: $(BANK)/5_route.odb FORCE
	$(call stamp,$@,$< $(BANK_SETUP) flow/rob_bank/eco.tcl flow/common/eco.tcl flow/common/spares.tcl)

$(BANK)/5_eco.odb: $(BANK)/stamps/eco
	$(call layout,flow/rob_bank/eco.tcl,$(BANK)/logs/5_eco.log)

# a metal-only change on spare cells, on a copy of the routed database that METAL_BASE names
METAL_BASE ?=
METAL_PATCH ?=
$(BANK)/stamps/metal: FORCE
	$(call stamp,$@,$(METAL_BASE) $(METAL_PATCH) $(BANK_SETUP) flow/rob_bank/metal.tcl flow/common/metal.tcl flow/common/eco.tcl)

$(BANK)/5_metal.odb: $(BANK)/stamps/metal
	@mkdir -p $(BANK)/logs
	cp $(METAL_BASE) $(BANK)/5_base.odb
	@mkdir -p $(BANK)/reports
	cp $(dir $(METAL_BASE))reports/scan_chains.txt $(BANK)/reports/scan_chains.txt
	METAL_PATCH=$(METAL_PATCH) $(call layout,flow/rob_bank/metal.tcl,$(BANK)/logs/5_metal.log)

# The final stage starts from the routed database, or from the one that BANK_FINAL_FROM names.
BANK_FINAL_FROM ?= 5_route

$(BANK)/stamps/final: $(BANK)/$(BANK_FINAL_FROM).odb FORCE
	$(call stamp,$@,$< $(BANK_SETUP) flow/rob_bank/final.tcl)

$(BANK)/6_final.odb: $(BANK)/stamps/final
	BANK_FINAL_FROM=$(BANK_FINAL_FROM) $(call layout,flow/rob_bank/final.tcl,$(BANK)/logs/6_final.log)

$(BANK)/stamps/views: $(BANK)/6_final.odb FORCE
	$(call stamp,$@,$< $(BANK_SETUP) flow/rob_bank/final.tcl flow/common/gds.py sdc/rob_bank.view.sdc)

$(BANK)/6_final.gds: $(BANK)/stamps/views
	klayout -zz -rd def_file=$(BANK)/6_final.def -rd gds_file=$@ -r flow/common/gds.py \
		> $(BANK)/logs/6_final_gds.log 2>&1 || { tail -5 $(BANK)/logs/6_final_gds.log; false; }
	grep "empty cells" $(BANK)/logs/6_final_gds.log

$(BANK)/final/rob_bank_%.lib: $(BANK)/stamps/views
	@mkdir -p $(BANK)/final
	VIEW_CORNER=$* $(call layout,flow/rob_bank/final.tcl,$(BANK)/logs/6_final_view_$*.log)

floorplan-bank: $(BANK)/2_floorplan.odb
place-bank: $(BANK)/3_place.odb
cts-bank: $(BANK)/4_cts.odb
route-bank: $(BANK)/5_route.odb
final-bank: $(BANK)/6_final.gds $(foreach corner,ss tt ff,$(BANK)/final/rob_bank_$(corner).lib)

# checks of the bank
equiv-bank: export RTL_FILES = $(BANK_SYNTH_RTL)
equiv-bank: $(BANK)/3_place.odb
	$(call equivalence,rob_bank,$(BANK)/3_place.v,$(BANK)/synth,$(BANK)/equivalence)

equiv-bank-fails: export RTL_FILES = $(BANK_SYNTH_RTL)
equiv-bank-fails: $(BANK)/synth/rob_bank.v
	$(call equivalence_fails,rob_bank,$(BANK)/synth/rob_bank.v,$(BANK)/synth,$(BANK)/equivalence_fails)

CHECK_FLOORPLAN_DESIGN ?= rob_bank
check-floorplan-bank: $(BANK)/3_place.odb
	CHECK_DESIGN=$(CHECK_FLOORPLAN_DESIGN) CHECK_DEF=$(BANK)/3_place.def CHECK_SETTINGS="flow/rob_bank/settings.tcl $(BANK_EXTRA_SETTINGS)" \
		openroad -no_splash -exit -log $(BANK)/logs/floorplan_check.log checks/floorplan_check.tcl > /dev/null \
		|| { grep -E "^(FAIL|FLOORPLAN)" $(BANK)/logs/floorplan_check.log; false; }
	tail -1 $(BANK)/logs/floorplan_check.log

# each case holds a layout or settings that break a target, and the finding it must give
check-floorplan-fails:
	@mkdir -p $(BANK)/logs
	@for case in tests/cases/floorplan_*; do \
		log=$(BANK)/logs/$$(basename $$case).log; \
		if CHECK_DESIGN=rob_bank CHECK_DEF=$$case/layout.def CHECK_SETTINGS=$$case/settings.tcl \
			openroad -no_splash -exit -log $$log checks/floorplan_check.tcl > /dev/null 2>&1; then \
			echo "$$case: the floorplan check passed a bad input"; exit 1; \
		fi; \
		grep -qF "$$(cat $$case/expect)" $$log || { echo "$$case: no finding '$$(cat $$case/expect)'"; exit 1; }; \
		echo "$$case: failed as expected"; \
	done

image-bank: $(BANK)/3_place.odb $(BANK)/6_final.odb
	klayout -zz -rd def_file=$(BANK)/3_place.def -rd png_file=$(BANK)/reports/3_place.png \
		-r flow/common/image.py > $(BANK)/logs/image.log 2>&1
	DEF_FILE=$(BANK)/6_final.def PNG_FILE=$(BANK)/reports/6_final.png QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit -log $(BANK)/logs/routed_image.log flow/common/routed_image.tcl > /dev/null

early-bank: $(BANK)/3_place.odb
	signoff run signoff/rob_bank.toml --early $(BANK)/3_place.def

ci-bank: check-floorplan-fails equiv-bank-fails equiv-bank check-floorplan-bank

clean-bank:
	rm -rf $(BANK)

# views of the placed bank, for the top's synthesis before the bank is routed
$(BANK)/placed/rob_bank_ss.lib: $(BANK)/3_place.odb flow/rob_bank/placed_view.tcl sdc/rob_bank.view.sdc
	$(call layout,flow/rob_bank/placed_view.tcl,$(BANK)/logs/3_place_view.log)

# PLL views, written again for sign-off to compare with the committed ones
views-pll:
	rm -rf build/views/pll
	tclsh views/pll/rob_pll_views.tcl build/views/pll

# models
model:
	model/murphi/run.sh

# function checks of sign-off: testbench, coverage, mutants
CI := build/ci
function-bank:
	signoff run signoff/rob_bank.toml --only lock,design,bench,coverage,mutants --out $(CI)/rob_bank_function

function-top:
	signoff run signoff/rob_top.toml --only lock,design,bench,coverage,mutants --out $(CI)/rob_top_function

# the top's constraints on its netlist, synthesized against the placed bank
early-top-ci: $(BANK)/placed/rob_bank_ss.lib
	$(MAKE) --no-print-directory synth-top ROB_BANK_LEF=$(BANK)/placed/rob_bank.lef \
		ROB_BANK_LIB_SS=$(BANK)/placed/rob_bank_ss.lib
	signoff run signoff/rob_top.toml --early $(TOP)/synth/rob_top.v

# the test command: every step runs, and the last line counts them
# The 3.0 bench runs in CI as sign-off's bench check (deep-signoff-mutants), whose twelve runs carry
# the window cases in edges and mailbox, so make deep-bench, which runs them again, is left to make signoff.
CI_STEPS := function-bank function-top ci-bank early-bank early-top-ci function-bank-eco function-top-eco \
	counters-proof counters-proof-fails counters-deposit-rtl counters-deposit-fails counters-deposit-mutants \
	ci-bank-compact early-bank-compact early-top-compact-ci pin-order-compact pin-order-compact-fails \
	early-bank-spares early-top-spares-ci checks-spares-good checks-spares-fails \
	early-bank-full early-top-full-ci checks-fails-1.2 reset-bypass reset-bypass-mutant \
	early-bank-duplicate-ack early-top-duplicate-ack-ci duplicate-ack-bench duplicate-ack-bench-bound-fails \
	duplicate-ack-bench-mutants duplicate-ack-bench-mutants-fails \
	early-bank-deep check-floorplan-bank-deep check-floorplan-fails-deep early-top-deep-ci check-scan-ports-top-deep-fails deep-directed-bench deep-bench-1.3-fails \
	deep-bench-mutants deep-bench-mutants-fails deep-signoff-mutants-bank deep-signoff-mutants-top reset-bypass-3.0 reset-bypass-mutant-3.0 \
	deep-join-proof deep-join-proof-fails deep-take-proof deep-take-proof-fails \
	low-power-signoff-function-bank low-power-signoff-function-top early-bank-low-power equiv-placed-bank-low-power \
	check-floorplan-bank-low-power early-top-low-power-ci low-power-power-bench low-power-power-bench-1.3 \
	low-power-power-bench-mutants low-power-bench-unread low-power-bench-unread-fails low-power-counters-deposit \
	low-power-mailbox-idle low-power-mailbox-idle-fails low-power-mailbox-idle-survivor \
	equiv-bank-duplicate-ack check-floorplan-bank-duplicate-ack duplicate-ack-signoff-function-bank \
	duplicate-ack-signoff-function-top report-cutoff-bench-1.3 report-cutoff-bench-3.0 report-cutoff-bench-1.4 \
	report-cutoff-bench-unfixed report-cutoff-bench-uncut report-cutoff-bench-mutants report-cutoff-bench-unmended

# lanes of the test command
# The steps of a lane run one after another, and up to CI_JOBS lanes run at once, in the order given,
# which puts the longest first. Steps that read or build one build folder share a lane, because each of
# them renews that folder's stamps. Each step of CI_STEPS is in exactly one lane. Six lanes keep the 15
# cores of the CI machine busy, since most steps use two to six cores.
CI_JOBS ?= 6
CI_LOGS := build/ci_logs
CI_LANES := deep-signoff-mutants-top deep-signoff-mutants-bank function-top \
	low-power-signoff-function-top low-power-signoff-function-bank \
	duplicate-ack-signoff-function-top duplicate-ack-signoff-function-bank \
	early-bank-duplicate-ack,equiv-bank-duplicate-ack,check-floorplan-bank-duplicate-ack,early-top-duplicate-ack-ci \
	early-bank-low-power,equiv-placed-bank-low-power,check-floorplan-bank-low-power,early-top-low-power-ci \
	low-power-power-bench,low-power-power-bench-1.3,low-power-power-bench-mutants,low-power-bench-unread,low-power-bench-unread-fails \
	low-power-counters-deposit,low-power-mailbox-idle,low-power-mailbox-idle-fails,low-power-mailbox-idle-survivor \
	deep-join-proof,deep-join-proof-fails,deep-take-proof,deep-take-proof-fails \
	early-bank-deep,check-floorplan-bank-deep,check-floorplan-fails-deep,early-top-deep-ci,check-scan-ports-top-deep-fails \
	early-bank-full,early-top-full-ci \
	ci-bank-compact,early-bank-compact,early-top-compact-ci \
	ci-bank,early-bank,early-top-ci \
	early-bank-spares,early-top-spares-ci \
	function-bank function-bank-eco,function-top-eco \
	duplicate-ack-bench,duplicate-ack-bench-bound-fails,duplicate-ack-bench-mutants,duplicate-ack-bench-mutants-fails \
	deep-directed-bench,deep-bench-1.3-fails,deep-bench-mutants,deep-bench-mutants-fails \
	counters-proof,counters-proof-fails,counters-deposit-rtl,counters-deposit-fails,counters-deposit-mutants \
	reset-bypass,reset-bypass-mutant,reset-bypass-3.0,reset-bypass-mutant-3.0 \
	report-cutoff-bench-1.3,report-cutoff-bench-3.0,report-cutoff-bench-1.4,report-cutoff-bench-unfixed,report-cutoff-bench-uncut,report-cutoff-bench-mutants,report-cutoff-bench-unmended \
	pin-order-compact,pin-order-compact-fails,checks-spares-good,checks-spares-fails,checks-fails-1.2

# The source copies and cell models that many steps read are made once before the lanes, and the steps
# then take the copies' stamps as they are (--assume-old), because two makes that renew one stamp at once
# can leave it half written. If they cannot be made, the lanes run one at a time and each step makes its own.
CI_SHARED = deep-source low-power-source sources-unfixed counters-cells $(CELL_MODELS)
CI_SHARED_STAMPS = $(foreach folder,$(ECO) $(SPARES) $(DUPLICATE_ACK) $(DEEP) $(LOW_POWER) $(addprefix $(UNFIXED)/,duplicate_ack deep low_power),$(folder)/stamps/source)

ci:
	@test "$(sort $(CI_STEPS))" = "$(sort $(subst $(comma), ,$(CI_LANES)))" \
		&& test $(words $(CI_STEPS)) -eq $(words $(subst $(comma), ,$(CI_LANES))) \
		|| { echo "ci: CI_LANES must hold each step of CI_STEPS exactly once"; false; }
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@start=$$SECONDS; lanes=$(CI_JOBS); assume_old="$(addprefix --assume-old=,$(CI_SHARED_STAMPS))"; \
	$(MAKE) --no-print-directory $(CI_SHARED) > $(CI_LOGS)/shared.log 2>&1 \
		|| { echo "ci: the shared sources failed, so the lanes run one at a time"; lanes=1; assume_old=""; }; \
	shared_seconds=$$((SECONDS - start)); \
	echo "ci: $(words $(CI_LANES)) lanes, $$lanes at a time"; \
	for lane in $(CI_LANES); do \
		while [ $$(jobs -rp | wc -l) -ge $$lanes ]; do wait -n; done; \
		for step in $${lane//,/ }; do \
			step_start=$$SECONDS; \
			$(MAKE) --no-print-directory $$assume_old $$step > $(CI_LOGS)/$$step.log 2>&1; \
			status=$$?; \
			echo "$$status $$((SECONDS - step_start))" > $(CI_LOGS)/$$step.status; \
			echo "ci: $$step $$(test $$status -eq 0 && echo passed || echo failed) in $$((SECONDS - step_start)) s"; \
		done & \
	done; \
	wait; \
	echo "== shared sources, $$shared_seconds s"; \
	cat $(CI_LOGS)/shared.log; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		status=1; seconds=0; \
		test -f $(CI_LOGS)/$$step.status && read status seconds < $(CI_LOGS)/$$step.status; \
		echo "== $$step, $$seconds s"; \
		cat $(CI_LOGS)/$$step.log 2> /dev/null || echo "ci: $$step did not run"; \
		if [ "$$status" = 0 ]; then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); echo "ci: $$step failed"; \
		fi; \
	done; \
	echo "ci: $$((SECONDS - start)) s in all"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

-include flow/rob_top/rob_top.mk
-include flow/rob_top/ir.mk
-include flow/handoff/handoff.mk
include eco/eco.mk
include flow/compact/compact.mk
include flow/spares/spares.mk
include flow/metal/metal.mk
include flow/full/full.mk
include flow/full/metal.mk
include flow/duplicate_ack/duplicate_ack.mk
include flow/deep/deep.mk
include flow/deep/loop.mk
include flow/deep/top.mk
include flow/low_power/low_power.mk
include flow/low_power/handoff.mk
include flow/trace/trace.mk

# the project's own checks
include checks/checks.mk
include checks/compact.mk
include checks/spares.mk
include checks/reset_bypass.mk
include checks/full.mk
include checks/duplicate_ack.mk
include checks/deep.mk
include checks/deep_layout.mk
include checks/deep_netlist.mk
include checks/floorplan_deep.mk
include checks/deep_proof.mk
include checks/low_power.mk
include checks/low_power_layout.mk
include checks/low_power_counters.mk
include checks/fixes.mk
include tb/tb.mk

# sign-off of every product from the sources
# Both levels of release 1.0 are rebuilt to GDS, the bank first because the top reads its views, the
# ECOs of release 1.1 follow on the routed 1.0 databases, and the compact derivative of release 2.0,
# the compact product with spare islands of release 2.1 and the full-size product of release 1.2 are
# built by the whole flow at each level. Each metal-only trial follows on its routed bank, whose run goes
# before its top is built on its views. Releases 1.3, 3.0 and 1.4 are built by the whole flow at each
# level after the frozen products. The PLL and hand-off views follow the builds, which sign-off compares
# with the committed ones. The sign-off runs go one at a time, because a run takes most of the cores, and
# each bank's run goes before its top's. The proof, the deposit testbench and the own checks then run on
# every product. Every step after the builds runs, and a failure of any one fails the target. A release
# run gives SIGNOFF_FLAGS=--release, which judges each configuration against the release bars and the
# committed records instead of recording.
SIGNOFF_FLAGS ?= --record
signoff_run = signoff run signoff/$(1).toml $(SIGNOFF_FLAGS)

signoff:
	$(MAKE) --no-print-directory clean-bank clean-top clean-eco clean-compact clean-spares clean-metal clean-full clean-full-metal \
		clean-duplicate-ack clean-deep clean-low-power
	$(MAKE) --no-print-directory final-bank
	$(MAKE) --no-print-directory gds-top
	$(MAKE) --no-print-directory views-pll
	$(MAKE) --no-print-directory eco-bank
	$(MAKE) --no-print-directory eco-top
	$(MAKE) --no-print-directory gds-top-compact
	$(MAKE) --no-print-directory gds-top-spares
	$(MAKE) --no-print-directory final-bank-metal
	$(MAKE) --no-print-directory gds-top-full
	$(MAKE) --no-print-directory final-bank-full-metal
	$(MAKE) --no-print-directory gds-top-duplicate-ack
	$(MAKE) --no-print-directory gds-top-deep
	$(MAKE) --no-print-directory gds-top-low-power
	$(MAKE) --no-print-directory handoff-views-release
	$(MAKE) --no-print-directory handoff-views-compact
	$(MAKE) --no-print-directory handoff-views-spares
	$(MAKE) --no-print-directory handoff-views-full
	@status=0; \
	$(call signoff_run,rob_bank) || status=1; \
	$(call signoff_run,rob_top) || status=1; \
	$(call signoff_run,rob_bank_counters48) || status=1; \
	$(call signoff_run,rob_top_counters48) || status=1; \
	$(call signoff_run,rob_bank_compact) || status=1; \
	$(call signoff_run,rob_top_compact) || status=1; \
	$(call signoff_run,rob_bank_spares) || status=1; \
	$(call signoff_run,rob_top_spares) || status=1; \
	$(call signoff_run,rob_bank_metal_trial) || status=1; \
	$(MAKE) --no-print-directory metal-trial || status=1; \
	$(call signoff_run,rob_top_metal_trial) || status=1; \
	$(call signoff_run,rob_bank_full) || status=1; \
	$(call signoff_run,rob_top_full) || status=1; \
	$(call signoff_run,rob_bank_full_metal_trial) || status=1; \
	$(MAKE) --no-print-directory full-metal-trial || status=1; \
	$(call signoff_run,rob_top_full_metal_trial) || status=1; \
	$(call signoff_run,rob_bank_duplicate_ack) || status=1; \
	$(MAKE) --no-print-directory handoff-views-duplicate-ack || status=1; \
	$(call signoff_run,rob_top_duplicate_ack) || status=1; \
	$(call signoff_run,rob_bank_deep) || status=1; \
	$(call signoff_run,rob_top_deep) || status=1; \
	$(call signoff_run,rob_bank_low_power) || status=1; \
	$(call signoff_run,rob_top_low_power) || status=1; \
	$(MAKE) --no-print-directory handoff-views-low-power || status=1; \
	$(MAKE) --no-print-directory handoff-views-deep || status=1; \
	$(MAKE) --no-print-directory counters-proof counters-proof-fails || status=1; \
	$(MAKE) --no-print-directory counters-deposit counters-deposit-fails counters-deposit-mutants \
		COUNTERS_BANK_NETLIST=$(ECO_BANK)/6_final.v || status=1; \
	$(MAKE) --no-print-directory counters-deposit-netlist COUNTERS=$(COMPACT)/bench \
		COUNTERS_BANK_NETLIST=$(COMPACT_BANK)/6_final.v || status=1; \
	$(MAKE) --no-print-directory counters-deposit-netlist COUNTERS=$(SPARES)/bench \
		COUNTERS_BANK_NETLIST=$(SPARES_BANK)/6_final.v || status=1; \
	$(MAKE) --no-print-directory counters-deposit-netlist COUNTERS=$(FULL)/bench \
		COUNTERS_BANK_NETLIST=$(FULL_BANK)/6_final.v || status=1; \
	$(MAKE) --no-print-directory counters-deposit-1.3 || status=1; \
	$(MAKE) --no-print-directory duplicate-ack-bench duplicate-ack-bench-synth duplicate-ack-bench-netlist \
		duplicate-ack-bench-1.2 duplicate-ack-bench-bound-fails duplicate-ack-bench-mutants \
		duplicate-ack-bench-mutants-fails duplicate-ack-cost || status=1; \
	$(MAKE) --no-print-directory report-cutoff-bench report-cutoff-bench-unfixed report-cutoff-bench-uncut \
		report-cutoff-bench-mutants report-cutoff-bench-unmended report-cutoff-bench-netlist || status=1; \
	$(MAKE) --no-print-directory bump-sources-check TOP=$(COMPACT_TOP) CONFIG=signoff/rob_top_compact.toml || status=1; \
	$(MAKE) --no-print-directory bump-sources-check TOP=$(SPARES_TOP) CONFIG=signoff/rob_top_spares.toml || status=1; \
	$(MAKE) --no-print-directory bump-sources-check TOP=$(FULL_TOP) CONFIG=signoff/rob_top_full.toml || status=1; \
	$(MAKE) --no-print-directory bump-sources-check TOP=$(DUPLICATE_ACK_TOP) CONFIG=signoff/rob_top_duplicate_ack.toml \
		|| status=1; \
	$(MAKE) --no-print-directory pin-order-compact || status=1; \
	$(MAKE) --no-print-directory pin-tables-2.1 || status=1; \
	$(MAKE) --no-print-directory pin-tables-1.2 || status=1; \
	$(MAKE) --no-print-directory pin-tables-1.3 || status=1; \
	$(MAKE) --no-print-directory checks-eco || status=1; \
	$(MAKE) --no-print-directory checks-compact || status=1; \
	$(MAKE) --no-print-directory checks-2.1 || status=1; \
	$(MAKE) --no-print-directory checks-metal-trial || status=1; \
	$(MAKE) --no-print-directory checks-1.2 || status=1; \
	$(MAKE) --no-print-directory checks-full-metal-trial || status=1; \
	$(MAKE) --no-print-directory checks-1.3 || status=1; \
	$(MAKE) --no-print-directory checks-3.0 checks-fails-3.0 pin-tables-3.0 || status=1; \
	$(MAKE) --no-print-directory check-floorplan-bank-deep check-floorplan-fails-deep || status=1; \
	$(MAKE) --no-print-directory deep-join-proof deep-join-proof-fails deep-take-proof deep-take-proof-fails || status=1; \
	$(MAKE) --no-print-directory deep-bench deep-directed-bench deep-directed-bench-synth deep-directed-bench-netlist \
		deep-bench-netlist deep-bench-netlist-1.3-fails \
		deep-bench-1.3-fails deep-bench-mutants deep-bench-mutants-fails deep-counters-deposit deep-counters-deposit-netlist \
		reset-bypass-3.0 reset-bypass-mutant-3.0 \
		check-scan-ports-top-deep-fails || status=1; \
	$(MAKE) --no-print-directory bump-sources-check TOP=$(DEEP_TOP) CONFIG=signoff/rob_top_deep.toml || status=1; \
	$(MAKE) --no-print-directory checks-1.4 check-floorplan-bank-low-power || status=1; \
	$(MAKE) --no-print-directory low-power-power-bench low-power-power-bench-1.3 low-power-power-bench-mutants \
		low-power-bench-unread low-power-bench-unread-fails low-power-directed-bench low-power-directed-bench-synth \
		low-power-directed-bench-netlist low-power-counters-deposit low-power-counters-deposit-netlist \
		low-power-mailbox-idle low-power-mailbox-idle-fails low-power-mailbox-idle-survivor || status=1; \
	$(MAKE) --no-print-directory bump-sources-check TOP=$(LOW_POWER_TOP) CONFIG=signoff/rob_top_low_power.toml \
		|| status=1; \
	$(MAKE) --no-print-directory check-clock-slew-fails || status=1; \
	$(MAKE) --no-print-directory reset-bypass reset-bypass-mutant reset-bypass-mutant-fails || status=1; \
	test $$status -eq 0

# a layout session by hand on a saved stage: make shell-bank SCRIPT=file.tcl
shell-bank:
	$(call layout,$(SCRIPT),$(BANK)/logs/shell.log)
