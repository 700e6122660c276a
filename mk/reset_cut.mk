# TRANSFERS AT A RESET
# core_rst_n falls around memory-controller handovers, an open window and
# APB core reads (also with one register of the reply's load enable taking
# the reset an edge late), presetn around a settings write, and core_rst_n
# before a Capture-DR of BIST_STATUS, on the top's RTL. No port may take a
# transfer once its reset has fallen, a cut read must end with pslverr or
# the value served before the reset, and a capture that shows done must
# show the run's flags.
.PHONY: reset-cut reset-cut-bad

RESET_CUT_OUT = $(CHECKS)/reset_cut
RESET_CUT_BAD = $(CHECKS)/reset_cut/bad

reset-cut: $(CELL_MODELS)
	mkdir -p $(RESET_CUT_OUT)
	rm -f $(RESET_CUT_OUT)/sim.log
	for design in $(RTL_FILES); do test -f $$design || { echo "reset-cut: no file $$design"; exit 1; }; done
	{ echo "--timescale 1ns/1ps"; cat $(CELL_MODELS); for design in $(RTL_FILES); do echo $$design; done; \
	  echo $(ROOT)/model/fakeram_256x64.sv; echo $(ROOT)/tb/reset_cut_tb.sv; } > $(RESET_CUT_OUT)/files.f
	status=0; \
	  ( $(call run-simulation,reset_cut_tb,$(RESET_CUT_OUT)/files.f,$(SIMULATION_ONE_THREAD),\
	  $(RESET_CUT_OUT)/sim.log) ) > /dev/null || status=$$?; \
	  grep -E '^(handshake|uncut|CODE_TAP|CODE_ROF|CNT67|CNT45|refused|late CODE_TAP|late CODE_ROF|late CNT67|late CNT45|late acc_valid refused|late acc_done refused|presetn|BIST|dfea_top)[ :]' $(RESET_CUT_OUT)/sim.log; \
	  grep '^ERROR: ' $(RESET_CUT_OUT)/sim.log | head -20; \
	  result="$$(grep '^RESET CUT ' $(RESET_CUT_OUT)/sim.log | tail -1)"; \
	  echo "$$result"; \
	  if [ $$status -ne 0 ] || [ "$$result" != "RESET CUT PASS" ]; then \
	    echo "reset-cut: simulation status $$status, result $${result:-missing}"; exit 1; fi

# The bench must fail where a port takes a transfer after its reset has
# fallen, where the core reset clears the reply that the APB end still
# takes, where it clears the BIST flags, and where the reply loads at the
# edge after the fall from an enable with one register reset late. The
# fifth case is the top's mutant that inverts the APB late reset register,
# which the locked bench passes: the APB registers then see no reset where
# that register starts low, which a four-state start shows. Each case is a
# copy of one RTL file made by its script in tests/cases; a script that no
# longer matches the RTL is refused.
# $(1): case, $(2): RTL file, $(3): the failure the bench must report.
define reset-cut-case
	rm -rf $(RESET_CUT_BAD)/$(1)
	mkdir -p $(RESET_CUT_BAD)/$(1)
	sed -f $(ROOT)/tests/cases/$(1).sed $(filter %/$(2),$(RTL_FILES)) > $(RESET_CUT_BAD)/$(1)/$(2)
	if cmp -s $(filter %/$(2),$(RTL_FILES)) $(RESET_CUT_BAD)/$(1)/$(2); then \
	  echo "$@: $(1).sed changed nothing in $(2)"; exit 1; fi
	$(call expect-failure,$(MAKE) --no-print-directory reset-cut RESET_CUT_OUT=$(RESET_CUT_BAD)/$(1)/run \
	  RTL_FILES="$(filter-out %/$(2),$(RTL_FILES)) $(RESET_CUT_BAD)/$(1)/$(2)",$(RESET_CUT_BAD)/$(1).log,$(3))
endef

reset-cut-bad: $(CELL_MODELS)
	$(call reset-cut-case,handshake_ungated,mc_if.sv,command handed over at a core edge [0-9.]* ns after core_rst_n fell)
	$(call reset-cut-case,reply_reset,apb_core_link.sv,CODE_TAP read cut at [-0-9]* ns ended OKAY with 00000000$(comma) not 000a5a5a)
	$(call reset-cut-case,pready_ungated,apb_regs.sv,APB transfer to 008 ended (pready 1) at a pclk edge)
	$(call reset-cut-case,bist_flags_reset,bist_ctrl.sv,BIST_STATUS captured active .$(comma) done 1$(comma) any fail 0)
	$(call reset-cut-case,apb_late_inverted,clk_rst.sv,power-up: mc_req_ready stayed low)
	$(call reset-cut-case,reply_enable_ungated,apb_core_link.sv,late CODE_TAP read cut at [-0-9]* ns ended OKAY with 00000000$(comma) not 000a5a5a)
