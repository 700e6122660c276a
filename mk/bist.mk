# BIST ON THE FINAL NETLISTS
# Each level runs once clean and once with a stuck bit in one bank, started
# as in mode mbist: the top from its TAP, the partition from its own BIST
# pins. The netlists run from X with the kit's cell models.
.PHONY: bist-netlist bist-netlist-bad bist-part-clean bist-part-fault bist-top-clean bist-top-fault

BIST_OUT = $(CHECKS)/bist
BIST_FAULT_PART = 5
BIST_FAULT_BANK = 3
BIST_FAULT_BIT = 41
BIST_FAULT = +fault_bank=u_bank_$(BIST_FAULT_BANK).u_ram +fault_bit=$(BIST_FAULT_BIT) +fault_stuck=1

# $(1): run, $(2): level, $(3): netlists, $(4): plusargs.
define bist-netlist
	mkdir -p $(BIST_OUT)/$(1)
	rm -f $(BIST_OUT)/$(1)/sim.log
	for netlist in $(3); do test -f $$netlist || { echo "bist: no netlist $$netlist"; exit 1; }; done
	{ echo "--timescale 1ns/1ps"; echo "-nospecify"; \
	  $(if $(filter dfea_top,$(2)),echo "+define+DFEA_TOP";) cat $(CELL_MODELS); \
	  echo $(ROOT)/rtl/dfea_pkg.sv; echo $(ROOT)/model/fakeram_256x64.sv; echo $(ROOT)/model/dfea_model.sv; \
	  for netlist in $(3); do echo $$netlist; done; \
	  echo $(ROOT)/tb/$(2)_tb.sv; echo $(ROOT)/tb/bist_netlist_tb.sv; } > $(BIST_OUT)/$(1)/files.f
	start=$$EPOCHREALTIME; $(call run-simulation,bist_netlist_tb,$(BIST_OUT)/$(1)/files.f,$(4),$(BIST_OUT)/$(1)/sim.log); \
	  awk -v start=$$start -v end=$$EPOCHREALTIME 'BEGIN { printf "bist: $(1) simulated in %.1f s\n", end - start }'
	grep -E '^bist_netlist_tb: ' $(BIST_OUT)/$(1)/sim.log
	grep 'BIST NETLIST ' $(BIST_OUT)/$(1)/sim.log || { echo "bist: no result in $(BIST_OUT)/$(1)/sim.log"; exit 1; }
	grep -q 'BIST NETLIST PASS' $(BIST_OUT)/$(1)/sim.log
endef

bist-netlist: bist-part-clean bist-part-fault bist-top-clean bist-top-fault

bist-part-clean: $(CELL_MODELS)
	$(call bist-netlist,part_clean,dfea_part,$(PART_NETLIST),+test=bist_single)

bist-part-fault: $(CELL_MODELS)
	$(call bist-netlist,part_fault,dfea_part,$(PART_NETLIST),+test=bist_single $(BIST_FAULT))

bist-top-clean: $(CELL_MODELS)
	$(call bist-netlist,top_clean,dfea_top,$(TOP_NETLIST) $(PART_NETLIST),+test=mbist_single)

bist-top-fault: $(CELL_MODELS)
	$(call bist-netlist,top_fault,dfea_top,$(TOP_NETLIST) $(PART_NETLIST),+test=mbist_single +fault_part=$(BIST_FAULT_PART) $(BIST_FAULT))

# A fault in bank 2 must go unseen, at both levels, where every partition's
# compare register of that bank has its D pin tied low.
BIST_CUT_NETLIST = $(CHECKS)/bad/bist_compare_cut.v

bist-netlist-bad: $(CELL_MODELS)
	mkdir -p $(CHECKS)/bad
	sed -e '/u_bist\.mismatch\[2\]/,/;/s/\.D([^)]*)/.D(1'\''b0)/' $(PART_NETLIST) > $(BIST_CUT_NETLIST)
	test $$(diff $(PART_NETLIST) $(BIST_CUT_NETLIST) | grep -c '^>') -eq 1 || \
	  { echo "bist-netlist-bad: the cut did not change exactly one line"; exit 1; }
	$(call expect-failure,$(MAKE) --no-print-directory bist-part-fault PART_NETLIST=$(BIST_CUT_NETLIST) \
	  CHECKS=$(CHECKS)/bad CELL_MODELS=$(CELL_MODELS) BIST_FAULT_BANK=2,$(CHECKS)/bad/bist_part.log,fail flag clear with a fault in u_bank_2)
	$(call expect-failure,$(MAKE) --no-print-directory bist-top-fault PART_NETLIST=$(BIST_CUT_NETLIST) \
	  CHECKS=$(CHECKS)/bad CELL_MODELS=$(CELL_MODELS) BIST_FAULT_BANK=2,$(CHECKS)/bad/bist_top.log,fail flag clear with a fault in u_part_$(BIST_FAULT_PART).u_bank_2)
