# BIST ON THE FINAL NETLISTS
# Each level runs several BIST runs in one simulation, with stuck bits planted
# in chosen banks, started as in mode mbist: the top from its TAP, the
# partition from its own BIST pins. The netlists run from X with the kit's
# cell models. The package, models and benches come from BENCH_SOURCE, the
# project's root unless a caller names another copy of the sources.
.PHONY: bist-netlist bist-netlist-bad bist-part bist-top

BENCH_SOURCE ?= $(ROOT)
BIST_OUT = $(CHECKS)/bist

# Runs are joined by plus signs and the faults of a run by commas, each fault
# BANK.BIT.STUCK in a partition and PART.BANK.BIT.STUCK at the top. Every
# bank of the partition fails in its own set of runs, so a flag given in
# another bank's cycle is seen. At the top every bank position fails once,
# over partitions 1 and 6, and the bench reads BIST_STATUS in mid-run. The
# clean run last must name no bank.
BIST_PART_RUNS = 0.0.1,2.41.0,4.63.1+1.17.1,2.5.0+3.41.1,4.30.0+clean
BIST_TOP_RUNS = 1.0.5.1,1.1.41.0,1.3.63.1,6.2.0.0,6.4.22.1+clean

# $(1): run, $(2): level, $(3): netlists, $(4): plusargs.
define bist-netlist
	mkdir -p $(BIST_OUT)/$(1)
	rm -f $(BIST_OUT)/$(1)/sim.log
	for netlist in $(3); do test -f $$netlist || { echo "bist: no netlist $$netlist"; exit 1; }; done
	{ echo "--timescale 1ns/1ps"; echo "-nospecify"; \
	  $(if $(filter dfea_top,$(2)),echo "+define+DFEA_TOP";) cat $(CELL_MODELS); \
	  echo $(BENCH_SOURCE)/rtl/dfea_pkg.sv; echo $(BENCH_SOURCE)/model/fakeram_256x64.sv; \
	  echo $(BENCH_SOURCE)/model/dfea_model.sv; \
	  for netlist in $(3); do echo $$netlist; done; \
	  echo $(BENCH_SOURCE)/tb/$(2)_tb.sv; echo $(BENCH_SOURCE)/tb/bist_netlist_tb.sv; } > $(BIST_OUT)/$(1)/files.f
	start=$$EPOCHREALTIME; $(call run-simulation,bist_netlist_tb,$(BIST_OUT)/$(1)/files.f,$(4),$(BIST_OUT)/$(1)/sim.log); \
	  awk -v start=$$start -v end=$$EPOCHREALTIME 'BEGIN { printf "bist: $(1) simulated in %.1f s\n", end - start }'
	grep -E '^bist_netlist_tb: ' $(BIST_OUT)/$(1)/sim.log
	grep 'BIST NETLIST ' $(BIST_OUT)/$(1)/sim.log || { echo "bist: no result in $(BIST_OUT)/$(1)/sim.log"; exit 1; }
	grep -q 'BIST NETLIST PASS' $(BIST_OUT)/$(1)/sim.log
endef

bist-netlist: bist-part bist-top

bist-part: $(CELL_MODELS)
	$(call bist-netlist,part,dfea_part,$(PART_NETLIST),+test=bist_list +bist_runs=$(BIST_PART_RUNS))

bist-top: $(CELL_MODELS)
	$(call bist-netlist,top,dfea_top,$(TOP_NETLIST) $(PART_NETLIST),+test=mbist_list +bist_runs=$(BIST_TOP_RUNS))

# Bank 2 must go unnamed at both levels where every partition's compare
# register of that bank has its D pin tied low. Both run lists fail bank 2 in
# their first run, at the top in partition 6.
BIST_CUT_NETLIST = $(CHECKS)/bad/bist_compare_cut.v

bist-netlist-bad: $(CELL_MODELS)
	mkdir -p $(CHECKS)/bad
	sed -e '/u_bist\.mismatch\[2\]/,/;/s/\.D([^)]*)/.D(1'\''b0)/' $(PART_NETLIST) > $(BIST_CUT_NETLIST)
	test $$(diff $(PART_NETLIST) $(BIST_CUT_NETLIST) | grep -c '^>') -eq 1 || \
	  { echo "bist-netlist-bad: the cut did not change exactly one line"; exit 1; }
	$(call expect-failure,$(MAKE) --no-print-directory bist-part PART_NETLIST=$(BIST_CUT_NETLIST) \
	  BENCH_SOURCE=$(BENCH_SOURCE) CHECKS=$(CHECKS)/bad CELL_MODELS=$(CELL_MODELS),$(CHECKS)/bad/bist_part.log,BIST NETLIST FAIL dfea_part: .*run 1: u_bank_2 not named)
	$(call expect-failure,$(MAKE) --no-print-directory bist-top PART_NETLIST=$(BIST_CUT_NETLIST) \
	  BENCH_SOURCE=$(BENCH_SOURCE) CHECKS=$(CHECKS)/bad CELL_MODELS=$(CELL_MODELS),$(CHECKS)/bad/bist_top.log,BIST NETLIST FAIL dfea_top: .*run 1: u_part_6.u_bank_2 not named)
