# CLOCK ENABLES
# Each clock gate's enable is held against the accesses of its group and
# against an ungated copy of its registers, under windows, flushes, gathers,
# updates, an update pass, BIST and APB traffic, on the RTL of each level.
.PHONY: clock-enables clock-enables-part clock-enables-top clock-enables-bad

CLOCK_ENABLES_OUT = $(CHECKS)/enables
CLOCK_ENABLES_BAD = $(CHECKS)/enables/bad

# $(1): level, $(2): defines.
define clock-enables
	mkdir -p $(CLOCK_ENABLES_OUT)/$(1)
	rm -f $(CLOCK_ENABLES_OUT)/$(1)/sim.log
	for design in $(RTL_FILES); do test -f $$design || { echo "clock-enables: no file $$design"; exit 1; }; done
	{ echo "--timescale 1ns/1ps"; $(2) cat $(CELL_MODELS); for design in $(RTL_FILES); do echo $$design; done; \
	  echo $(ROOT)/model/fakeram_256x64.sv; echo $(ROOT)/tb/clock_enable_tb.sv; } > $(CLOCK_ENABLES_OUT)/$(1)/files.f
	status=0; \
	  ( $(call run-simulation,clock_enable_tb,$(CLOCK_ENABLES_OUT)/$(1)/files.f,$(SIMULATION_ONE_THREAD),\
	  $(CLOCK_ENABLES_OUT)/$(1)/sim.log) ) > /dev/null || status=$$?; \
	  grep -E '^(check |$(1): )' $(CLOCK_ENABLES_OUT)/$(1)/sim.log; \
	  grep '^ERROR: ' $(CLOCK_ENABLES_OUT)/$(1)/sim.log | head -20; \
	  tail -1 $(CLOCK_ENABLES_OUT)/$(1)/sim.log; \
	  if [ $$status -ne 0 ] || [ "$$(tail -1 $(CLOCK_ENABLES_OUT)/$(1)/sim.log)" != "CLOCK ENABLE PASS" ]; then \
	    echo "clock-enables $(1): simulation status $$status, last line $$(tail -1 $(CLOCK_ENABLES_OUT)/$(1)/sim.log)"; exit 1; fi
endef

clock-enables: clock-enables-part clock-enables-top

clock-enables-part: $(CELL_MODELS)
	$(call clock-enables,dfea_part,)

clock-enables-top: $(CELL_MODELS)
	$(call clock-enables,dfea_top,echo "+define+DFEA_TOP";)

# The surviving mutants of the enable logic from the release 1.2 mutation
# check, and two cases for the top's gates, each made by its script in
# tests/cases on a copy of one RTL file. A script changes every instance of
# its module, where the mutation check changed one. A script that no longer
# matches the RTL is refused.
# $(1): case, $(2): RTL file, $(3): level, $(4): the failure the bench must report.
define clock-enables-case
	rm -rf $(CLOCK_ENABLES_BAD)/$(1)
	mkdir -p $(CLOCK_ENABLES_BAD)/$(1)
	sed -f $(ROOT)/tests/cases/$(1).sed $(filter %/$(2),$(RTL_FILES)) > $(CLOCK_ENABLES_BAD)/$(1)/$(2)
	if cmp -s $(filter %/$(2),$(RTL_FILES)) $(CLOCK_ENABLES_BAD)/$(1)/$(2); then \
	  echo "$@: $(1).sed changed nothing in $(2)"; exit 1; fi
	$(call expect-failure,$(MAKE) --no-print-directory clock-enables-$(3) CLOCK_ENABLES_OUT=$(CLOCK_ENABLES_BAD)/$(1) \
	  RTL_FILES="$(filter-out %/$(2),$(RTL_FILES)) $(CLOCK_ENABLES_BAD)/$(1)/$(2)",$(CLOCK_ENABLES_BAD)/$(1)_$(3).log,$(4))
endef

clock-enables-bad: $(CELL_MODELS)
	$(call clock-enables-case,enable_read_slot_stuck,flush_ctrl.sv,part,u_bank_close: bank enabled for a read that nothing takes)
	$(call clock-enables-case,enable_first_ignored,flush_ctrl.sv,part,u_bank_close: bank enabled for a read that nothing takes)
	$(call clock-enables-case,enable_corr_tail_inverted,part_ctrl.sv,part,u_corr_close: gate open [0-9]* cycles after the last access)
	$(call clock-enables-case,enable_corr_tail_lost,part_ctrl.sv,part,u_corr_held: registers held a value with the gate closed)
	$(call clock-enables-case,enable_flush_tail_inverted,part_ctrl.sv,top,u_flush_close: gate open [0-9]* cycles after the last access)
	$(call clock-enables-case,enable_stage_short,gather_xbar.sv,top,u_stage2_held: registers held a value with the gate closed)
	$(call clock-enables-case,enable_update_open,update_unit.sv,top,u_update_close: gate open [0-9]* cycles after the last access)
