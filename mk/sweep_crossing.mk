# SWEEPS AROUND A SWEEP WRITE
# Memory-controller sweeps accepted from before a SWEEP write's setup phase
# to after its transfer to the core, CMD sweeps right behind the write and
# sweeps around presetn, on the top's RTL. Every sweep must take all its
# settings from one set, and the later SWEEP value where it was accepted
# after the write.
.PHONY: sweep-crossing sweep-crossing-bad

SWEEP_CROSSING_OUT = $(CHECKS)/sweep_crossing
SWEEP_CROSSING_BAD = $(CHECKS)/sweep_crossing/bad

sweep-crossing: $(CELL_MODELS)
	mkdir -p $(SWEEP_CROSSING_OUT)
	rm -f $(SWEEP_CROSSING_OUT)/sim.log
	for design in $(RTL_FILES); do test -f $$design || { echo "sweep-crossing: no file $$design"; exit 1; }; done
	{ echo "--timescale 1ns/1ps"; cat $(CELL_MODELS); for design in $(RTL_FILES); do echo $$design; done; \
	  echo $(ROOT)/model/fakeram_256x64.sv; echo $(ROOT)/tb/sweep_crossing_tb.sv; } > $(SWEEP_CROSSING_OUT)/files.f
	status=0; \
	  ( $(call run-simulation,sweep_crossing_tb,$(SWEEP_CROSSING_OUT)/files.f,$(SIMULATION_ONE_THREAD),\
	  $(SWEEP_CROSSING_OUT)/sim.log) ) > /dev/null || status=$$?; \
	  grep -E '^(offsets|while it crossed|sweeps |dfea_top: )' $(SWEEP_CROSSING_OUT)/sim.log; \
	  grep '^ERROR: ' $(SWEEP_CROSSING_OUT)/sim.log | head -20; \
	  result="$$(grep '^SWEEP CROSSING ' $(SWEEP_CROSSING_OUT)/sim.log | tail -1)"; \
	  echo "$$result"; \
	  if [ $$status -ne 0 ] || [ "$$result" != "SWEEP CROSSING PASS" ]; then \
	    echo "sweep-crossing: simulation status $$status, result $${result:-missing}"; exit 1; fi

# The bench must fail where the sequencer takes a command without waiting
# for the settings to arrive. Each case is a copy of one RTL file made by its
# script in tests/cases; a script that no longer matches the RTL is refused.
# $(1): case, $(2): RTL file, $(3): the failure the bench must report.
define sweep-crossing-case
	rm -rf $(SWEEP_CROSSING_BAD)/$(1)
	mkdir -p $(SWEEP_CROSSING_BAD)/$(1)
	sed -f $(ROOT)/tests/cases/$(1).sed $(filter %/$(2),$(RTL_FILES)) > $(SWEEP_CROSSING_BAD)/$(1)/$(2)
	if cmp -s $(filter %/$(2),$(RTL_FILES)) $(SWEEP_CROSSING_BAD)/$(1)/$(2); then \
	  echo "$@: $(1).sed changed nothing in $(2)"; exit 1; fi
	$(call expect-failure,$(MAKE) --no-print-directory sweep-crossing SWEEP_CROSSING_OUT=$(SWEEP_CROSSING_BAD)/$(1)/run \
	  RTL_FILES="$(filter-out %/$(2),$(RTL_FILES)) $(SWEEP_CROSSING_BAD)/$(1)/$(2)",$(SWEEP_CROSSING_BAD)/$(1).log,$(3))
endef

.PHONY: sweep-crossing-mutant

sweep-crossing-bad: $(CELL_MODELS)
	$(call sweep-crossing-case,sweep_settings_not_awaited,sweep_seq.sv,sweep ran with SWEEP [0-9a-f]*. written before the later [0-9a-f]*)

# Mutant 92 of the top: sweep_last loads the held value in every cycle but the
# capture. The core holds every command back until the settings arrive, so no
# legal stimulus shows it: the bench passes on the mutant and this target
# fails. It is a listed miss (run record Sweeps around a SWEEP write), and is
# not part of own-checks-bad.
sweep-crossing-mutant: $(CELL_MODELS)
	$(call sweep-crossing-case,sweep_last_uncaptured,apb_core_link.sv,sweep took LAST [0-9]* of SWEEP [0-9a-f]* with CODE)
