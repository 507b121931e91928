THREADS ?= 8
SYNTH_EFFORT ?= high
EQUIV_WALL_S ?= 1800

export THREADS SYNTH_EFFORT

# router settings that the layout scripts source
export LAYOUT_SETTINGS := tools/layout_settings.tcl

# timer settings of the check sessions that are compared with sign-off's figures
export TIMER_SETTINGS := tools/timer_settings.tcl

# synthesis: $(call synthesize,TOP,OUT_DIR)
synthesize = gatesyn tools/synth.tcl $(1) $(2) > $(2)/synth.log 2>&1 \
	|| { tail -20 $(2)/synth.log; false; }

# one layout step: $(call layout,SCRIPT,LOG)
# A constraint that matches nothing is only a warning of the timer, so the step fails on it here.
layout = laypnr -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null 2>&1 \
	|| { tail -20 $(2); false; } \
	&& ! grep -E "^\[WARNING STA-[0-9]+\] .*(not found\.|does nothing)" $(2)

# a testbench run: $(call simulate,FILE_LIST,TOP,SEED)
simulate = poppy sim -f $(1) --top $(2) --seed $(3)

# a run of one of the project's check benches: $(call simulate_check,FILE_LIST,TOP,DEFINES,ARGUMENTS,LOG)
# Netlists run at zero delay on the kit's cell models, so the cells' timing blocks are switched off.
SIM_THREADS ?= 4
simulate_check = poppy sim --threads $(SIM_THREADS) --timescale 1ns/1ps -nospecify \
	$(foreach name,$(3),+define+$(name)) -f $(1) --top $(2) --seed 1 $(4) > $(5) 2>&1

# a session of one of the project's check scripts: $(call check_session,SCRIPT,LOG)
# Like a layout step, it fails on a constraint that matches nothing.
check_session = laypnr -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null 2>&1 \
	&& ! grep -E "^\[WARNING STA-[0-9]+\] .*(not found\.|does nothing)" $(2)

# equivalence of a netlist with the RTL: $(call equivalence,TOP,NETLIST,SYNTH_DIR,WORK_DIR)
# The checker refuses inputs in its working folder and paths through links, so it runs in the
# real folder with its inputs one level below. The scan outputs exist in the RTL only as ties,
# so they come off both sides. scan_en and test_mode are held low, because the layout adds the
# scan muxes and hangs the test enables of the inferred clock gates on test_mode.
define equivalence_job
	rm -rf $(4) && mkdir -p $(4)/in
	python3 tools/drop_ports.py scan_out < $(2) > $(4)/in/net.v
	cp -r $(3)/hints $(4)/in/hints
	gatesyn ref --top $(1) $(foreach lib,$(SS_LIBS) $(MACRO_LIBS),--lib $(lib)) --remove-port scan_out \
		--findings $(4)/in/ref.found -o $(4)/in/ref.v $(RTL_FILES) > $(4)/ref.log 2>&1
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: $(1)" \
		"verilog_design2_top: $(1)" \
		"liberty_files: ['$(subst $(space),'$(comma) ',$(strip $(SS_LIBS) $(MACRO_LIBS)))']" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: [core_clk]" \
		"constants: {scan_en: 0, test_mode: 0}" \
		"hints: ['in/hints']" \
		"threads: $(THREADS)" \
		"budget_wall_s: $(EQUIV_WALL_S)" \
		"report_json: report.json" \
		> $(4)/job.yaml
endef
equivalence_run = (cd "$$(realpath $(1))" && eqcheck --config job.yaml > equivalence.log 2>&1)

define equivalence
	$(call equivalence_job,$(1),$(2),$(3),$(4))
	$(call equivalence_run,$(4)) || { tail -30 $(4)/equivalence.log; false; }
	tail -1 $(4)/equivalence.log
endef

# A netlist with one gate changed must be found different, with exit code 1. The inverter that drives
# rsp_valid becomes a buffer. A gate changed deep in the datapath can end as no answer (exit 2),
# because the checker then finds no trace to the difference from power-up.
define equivalence_fails
	$(call equivalence_job,$(1),$(2),$(3),$(4))
	sed -z 's/INVx[0-9]*_ASAP7_75t_\(L\|R\|SL\)\( [^ ]* (\n *\.Y(rsp_valid),\)/BUFx2_ASAP7_75t_\1\2/' \
		$(4)/in/net.v > $(4)/in/changed.v
	! cmp -s $(4)/in/net.v $(4)/in/changed.v
	mv $(4)/in/changed.v $(4)/in/net.v
	$(call equivalence_run,$(4)); status=$$?; tail -1 $(4)/equivalence.log; test $$status -eq 1
endef

empty :=
space := $(empty) $(empty)
comma := ,
