.PHONY: deep-loop clean-deep-loop

# the X loop of release 3.0 alone, the execute stage with its first-zero unit, synthesized at SS and
# timed on its netlist before any placement
DEEP_LOOP ?= $(DEEP)/loop
DEEP_LOOP_SDC ?= flow/deep/loop.sdc
DEEP_LOOP_RTL = $(addprefix $(DEEP_SRC)/rtl/bank/,rob_bank_execute.v rob_bank_first_zero.v rob_bank_path_update.v)

$(DEEP_LOOP)/stamps/synth: $(DEEP_SRC)/applied FORCE
	$(call stamp,$@,$(DEEP_LOOP_RTL) tools/synth.tcl $(DEEP_LOOP_SDC),$(SS_LIBS) $(DONT_USE) $(SYNTH_EFFORT))

$(DEEP_LOOP)/synth/rob_bank_execute.v: export RTL_FILES = $(DEEP_LOOP_RTL)
$(DEEP_LOOP)/synth/rob_bank_execute.v: export SDC_FILE = $(DEEP_LOOP_SDC)
$(DEEP_LOOP)/synth/rob_bank_execute.v: $(DEEP_LOOP)/stamps/synth
	rm -rf $(DEEP_LOOP)/synth && mkdir -p $(DEEP_LOOP)/synth
	$(call synthesize,rob_bank_execute,$(DEEP_LOOP)/synth)
	cat $(DEEP_LOOP)/synth/results.rpt

$(DEEP_LOOP)/reports/loop.txt: $(DEEP_LOOP)/synth/rob_bank_execute.v flow/deep/loop.tcl
	rm -rf $(DEEP_LOOP)/reports && mkdir -p $(DEEP_LOOP)/reports
	DEEP_LOOP=$(DEEP_LOOP) DEEP_LOOP_SDC=$(DEEP_LOOP_SDC) \
		$(call check_session,flow/deep/loop.tcl,$(DEEP_LOOP)/session.log) || { tail -20 $(DEEP_LOOP)/session.log; false; }

deep-loop: $(DEEP_LOOP)/reports/loop.txt
	@cat $<

clean-deep-loop:
	rm -rf $(DEEP_LOOP)
