# BIST STOPPED IN THE REPORT
# The partition's bist_run is lowered at each edge of its five-edge BIST
# report, just before it and just after it, on the RTL. The kit's cell models
# are libraries, so that RTL which instantiates kit cells (clock gates) runs
# too.
.PHONY: bist-abort bist-abort-bad

BIST_ABORT_OUT = $(CHECKS)/bist_abort
BIST_ABORT_BAD = $(CHECKS)/bist_abort_bad

bist-abort: $(CELL_MODELS)
	mkdir -p $(BIST_ABORT_OUT)
	rm -f $(BIST_ABORT_OUT)/sim.log
	for design in $(RTL_FILES); do test -f $$design || { echo "bist-abort: no file $$design"; exit 1; }; done
	{ echo "--timescale 1ns/1ps"; cat $(CELL_MODELS); for design in $(RTL_FILES); do echo $$design; done; \
	  echo $(ROOT)/model/fakeram_256x64.sv; echo $(ROOT)/tb/bist_abort_tb.sv; } > $(BIST_ABORT_OUT)/files.f
	status=0; ( $(call run-simulation,bist_abort_tb,$(BIST_ABORT_OUT)/files.f,,$(BIST_ABORT_OUT)/sim.log) ) > /dev/null || status=$$?; \
	  grep -E '^(reference run|fall at|clean run|last run)' $(BIST_ABORT_OUT)/sim.log; \
	  grep '^ERROR: .*bist_abort_tb\.sv' $(BIST_ABORT_OUT)/sim.log | head -20; \
	  tail -1 $(BIST_ABORT_OUT)/sim.log; \
	  if [ $$status -ne 0 ] || [ "$$(tail -1 $(BIST_ABORT_OUT)/sim.log)" != "BIST ABORT PASS" ]; then \
	    echo "bist-abort: simulation status $$status, last line $$(tail -1 $(BIST_ABORT_OUT)/sim.log)"; exit 1; fi

# The bench must fail where bist_fail goes on after the fall, and where a new
# run keeps the flags that a stopped report did not send. It must also fail on
# the top's surviving mutants 9 and 100 of the mutation check,
# each of which makes a partition report early: the top hides that, since it
# waits for all eight partitions. Each case is a copy of one RTL file made by
# its script in tests/cases, which changes every instance of the module where
# the mutation check changed one.

# $(1): case, $(2): RTL file.
define bist-abort-case
	mkdir -p $(BIST_ABORT_BAD)/$(1)
	sed -f $(ROOT)/tests/cases/$(1).sed $(filter %/$(2),$(RTL_FILES)) > $(BIST_ABORT_BAD)/$(1)/$(2)
	if cmp -s $(filter %/$(2),$(RTL_FILES)) $(BIST_ABORT_BAD)/$(1)/$(2); then \
	  echo "$@: $(1).sed changed nothing in $(2)"; exit 1; fi
	$(call expect-failure,$(MAKE) --no-print-directory bist-abort BIST_ABORT_OUT=$(BIST_ABORT_BAD)/$(1) \
	  RTL_FILES="$(filter-out %/$(2),$(RTL_FILES)) $(BIST_ABORT_BAD)/$(1)/$(2)",$(BIST_ABORT_BAD)/$(1).log,$(3))
endef

bist-abort-bad:
	$(call bist-abort-case,bist_flags_after_fall,part_bist.sv,fall at D+[0-3]. edge D+[1-4]: bist_fail is 1. expected 0)
	$(call bist-abort-case,bist_flags_kept,part_bist.sv,clean run after the fall at D.[0-9]. edge D+[0-4]: bist_fail is 1. expected 0)
	$(call bist-abort-case,bist_clear_skipped,part_ctrl.sv,reference run: bist_done rose 2[0-9]* edges after bist_run)
	$(call bist-abort-case,bist_last_element_short,part_bist.sv,reference run: bist_done rose 2[0-9]* edges after bist_run)
