# CODE STEPS
# Every step up and down of each code of the partition's 20 bits, at and away
# from saturation, loads and a step right after a load, on the RTL.
.PHONY: code-steps code-steps-bad

CODE_STEPS_OUT = $(CHECKS)/codes
CODE_STEPS_BAD = $(CHECKS)/codes/bad

code-steps: $(CELL_MODELS)
	mkdir -p $(CODE_STEPS_OUT)
	rm -f $(CODE_STEPS_OUT)/sim.log
	for design in $(RTL_FILES); do test -f $$design || { echo "code-steps: no file $$design"; exit 1; }; done
	{ echo "--timescale 1ns/1ps"; cat $(CELL_MODELS); for design in $(RTL_FILES); do echo $$design; done; \
	  echo $(ROOT)/model/fakeram_256x64.sv; echo $(ROOT)/tb/code_step_tb.sv; } > $(CODE_STEPS_OUT)/files.f
	status=0; \
	  ( $(call run-simulation,code_step_tb,$(CODE_STEPS_OUT)/files.f,$(SIMULATION_ONE_THREAD),$(CODE_STEPS_OUT)/sim.log) ) \
	  > /dev/null || status=$$?; \
	  grep '^ERROR: ' $(CODE_STEPS_OUT)/sim.log | head -20; \
	  tail -2 $(CODE_STEPS_OUT)/sim.log; \
	  if [ $$status -ne 0 ] || [ "$$(tail -1 $(CODE_STEPS_OUT)/sim.log)" != "CODE STEP PASS" ]; then \
	    echo "code-steps: simulation status $$status, last line $$(tail -1 $(CODE_STEPS_OUT)/sim.log)"; exit 1; fi

# Mutant 93 of the top, on a copy of code_regs.sv. The script changes every
# instance, where the mutation check changed partition 7's alone. A script
# that no longer matches the RTL is refused.
CODE_STEPS_CASE = $(ROOT)/tests/cases/code_saturation_stuck.sed
CODE_STEPS_SOURCE = $(filter %/code_regs.sv,$(RTL_FILES))

code-steps-bad: $(CELL_MODELS)
	rm -rf $(CODE_STEPS_BAD)
	mkdir -p $(CODE_STEPS_BAD)
	sed -f $(CODE_STEPS_CASE) $(CODE_STEPS_SOURCE) > $(CODE_STEPS_BAD)/code_regs.sv
	if cmp -s $(CODE_STEPS_SOURCE) $(CODE_STEPS_BAD)/code_regs.sv; then \
	  echo "$@: $(notdir $(CODE_STEPS_CASE)) changed nothing in code_regs.sv"; exit 1; fi
	$(call expect-failure,$(MAKE) --no-print-directory code-steps CODE_STEPS_OUT=$(CODE_STEPS_BAD)/run \
	  RTL_FILES="$(filter-out %/code_regs.sv,$(RTL_FILES)) $(CODE_STEPS_BAD)/code_regs.sv",$(CODE_STEPS_BAD)/code_steps.log,expected [0-9]* after a step up from)
