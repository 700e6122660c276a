# IDLE POWER
# Each level's final netlist is simulated idle with the kit's cell models,
# and the nets' activity over the recorded cycles is read into the power
# engine at the typical corner on the extracted parasitics: the partition
# alone, then the whole engine flat. The targets and release 1.1's figure are
# in scripts/idle_power.py. Three runs are recorded: idle from reset, idle
# after real work (idle-power-activity) and idle with random PHY words
# outside any window (idle-power-ingress).
.PHONY: idle-power idle-power-reset idle-power-activity idle-power-ingress idle-power-1.1 idle-power-bad \
  idle-power-activity-bad idle-power-ingress-bad

IDLE_OUT ?= $(CHECKS)/idle_power
IDLE_ACTIVITY_OUT = $(IDLE_OUT)/activity
IDLE_INGRESS_OUT = $(IDLE_OUT)/ingress
IDLE_SETTLE_CYCLES = 64
IDLE_RECORD_CYCLES = 2000
IDLE_PERIOD_NS = 0.909

# sta runs the same script with the same figures, about 30 times slower.
IDLE_POWER_SHELL ?= $(LAYOUT_SHELL)

# The port drivers and loads of the sign-off run that extracted the
# parasitics, as its power step wrote them.
IDLE_PART_PORTS = $(dir $(PART_PARASITICS))power/ports.sdc
IDLE_TOP_PORTS = $(dir $(TOP_PARASITICS))power/ports.sdc

# The sign-off outputs of release 1.1 as make release-1.1 rebuilds them from
# its commit. The baseline of runs/idle-power-1.rst was measured on those of
# its clean run, clean-signoff-3.
IDLE_BASELINE_SIGNOFF ?= $(ROOT)/$(BUILD_DIR)/releases/1.1/build/signoff

# $(1): level, $(2): netlists, $(3): folder, $(4): the testbench's run
# (reset when empty). The testbench starts the dump once the level is ready
# and idle, so the dump holds the recorded cycles alone.
define idle-record
	rm -rf $(3) && mkdir -p $(3)
	for netlist in $(2); do test -f $$netlist || { echo "idle power: FAIL no netlist $$netlist"; exit 1; }; done
	{ echo "--timescale 1ns/1ps"; echo "-nospecify"; $(if $(filter dfea_top,$(1)),echo "+define+DFEA_TOP";) \
	  cat $(CELL_MODELS); echo $(ROOT)/rtl/dfea_pkg.sv; echo $(ROOT)/model/fakeram_256x64.sv; \
	  for netlist in $(2); do echo $$netlist; done; echo $(ROOT)/tb/idle_power_tb.sv; } > $(3)/files.f
	start=$$EPOCHREALTIME; $(call run-simulation,idle_power_tb,$(3)/files.f,+dump=$(3)/idle.vcd +run=$(or $(4),reset) \
	  +settle_cycles=$(IDLE_SETTLE_CYCLES) +record_cycles=$(IDLE_RECORD_CYCLES),$(3)/sim.log); \
	  awk -v start=$$start -v end=$$EPOCHREALTIME 'BEGIN { printf "idle power: $(1) simulated in %.1f s\n", end - start }'
	grep -E '^idle_power_tb: ' $(3)/sim.log
	grep -q 'IDLE RECORD PASS $(1) $(or $(4),reset)$$' $(3)/sim.log || { echo "idle power: FAIL no idle record in $(3)/sim.log"; exit 1; }
endef

# $(1): level, $(2): folder with the dump.
define idle-analysis
	python3 $(ROOT)/scripts/idle_power.py reduce $(2)/idle.vcd $(2)/activity.tsv --scope idle_power_tb.dut
	$(FLOW) vars > /dev/null
	start=$$EPOCHREALTIME; . $(FLOW_VARS) && IDLE_LEVEL=$(1) IDLE_LIBS="$$TYPICAL_LIB_FILES" \
	  IDLE_PART_NETLIST=$(PART_NETLIST) IDLE_TOP_NETLIST=$(TOP_NETLIST) IDLE_PART_SPEF=$(PART_PARASITICS)/TT.spef \
	  IDLE_SPEF=$(if $(filter dfea_top,$(1)),$(TOP_PARASITICS),$(PART_PARASITICS))/TT.spef \
	  IDLE_PORTS_SDC=$(if $(filter dfea_top,$(1)),$(IDLE_TOP_PORTS),$(IDLE_PART_PORTS)) IDLE_PERIOD_NS=$(IDLE_PERIOD_NS) \
	  IDLE_ACTIVITY=$(2)/activity.tsv IDLE_SUMMARY=$(2)/summary.txt IDLE_CLOCKS=$(2)/clock_nets.tsv \
	  IDLE_TABLE=$(2)/instances.tsv timeout $(CHECK_TIMEOUT_S) $(IDLE_POWER_SHELL) $(ROOT)/scripts/idle_power.tcl \
	  > $(2)/power.log 2>&1 || { tail -20 $(2)/power.log; exit 1; }; \
	  awk -v start=$$start -v end=$$EPOCHREALTIME 'BEGIN { printf "idle power: $(1) power session in %.1f s\n", end - start }'
endef

# $(1): folder of the report, $(2): folder of the partition's run, $(3): folder of the top's run.
idle_judge = python3 $(ROOT)/scripts/idle_power.py judge $(1)/idle_power.rpt --part $(2)/summary.txt \
  --top $(3)/summary.txt --cycles $(IDLE_RECORD_CYCLES)

# All three runs, each to its end, so that one miss does not hide another.
idle-power:
	status=0; for run in reset activity ingress; do \
	  $(MAKE) --no-print-directory idle-power-$$run || { echo "idle power: FAIL idle-power-$$run"; status=1; }; \
	done; exit $$status

# The judgement exits 1 where a target is missed and 2 where it could not
# judge. Release 1.1 misses both targets, being the baseline, so its rule
# fails only on the latter and keeps the figures either way.
idle-power-reset idle-power-1.1: $(CELL_MODELS)
	$(call idle-record,dfea_part,$(PART_NETLIST),$(IDLE_OUT)/dfea_part)
	$(call idle-analysis,dfea_part,$(IDLE_OUT)/dfea_part)
	$(call idle-record,dfea_top,$(TOP_NETLIST) $(PART_NETLIST),$(IDLE_OUT)/dfea_top)
	$(call idle-analysis,dfea_top,$(IDLE_OUT)/dfea_top)
	rm -f $(IDLE_OUT)/idle_power.rpt
	$(call idle_judge,$(IDLE_OUT),$(IDLE_OUT)/dfea_part,$(IDLE_OUT)/dfea_top) > /dev/null; status=$$?; \
	  cat $(IDLE_OUT)/idle_power.rpt || exit 1; \
	  if [ $$status -eq 1 ] && [ "$(IDLE_BASELINE)" = 1 ] && \
	    grep -q '^idle power: FAIL, .* over the target$$' $(IDLE_OUT)/idle_power.rpt; then \
	    echo "$@: release 1.1 baseline recorded in $(IDLE_OUT)"; status=0; fi; \
	  exit $$status

# AFTER ACTIVITY
# The same record and targets once the level has worked: a window on random
# PHY words, an update pass and a BIST run, and at the top APB settings
# writes and counter and code reads and a code write. Every clock net behind
# a gate must also stay still over the record, which shows that each enable
# fell again.
idle-power-activity: $(CELL_MODELS)
	$(call idle-record,dfea_part,$(PART_NETLIST),$(IDLE_ACTIVITY_OUT)/dfea_part,activity)
	$(call idle-analysis,dfea_part,$(IDLE_ACTIVITY_OUT)/dfea_part)
	$(call idle-record,dfea_top,$(TOP_NETLIST) $(PART_NETLIST),$(IDLE_ACTIVITY_OUT)/dfea_top,activity)
	$(call idle-analysis,dfea_top,$(IDLE_ACTIVITY_OUT)/dfea_top)
	rm -f $(IDLE_ACTIVITY_OUT)/idle_power.rpt
	$(call idle_judge,$(IDLE_ACTIVITY_OUT),$(IDLE_ACTIVITY_OUT)/dfea_part,$(IDLE_ACTIVITY_OUT)/dfea_top) \
	  --gates-closed --title "Idle power at TT (0.70 V) after a window, an update pass, BIST and APB traffic" \
	  > /dev/null; status=$$?; cat $(IDLE_ACTIVITY_OUT)/idle_power.rpt || exit 1; exit $$status

# The check must fail where the corr gates' enable is left high after the
# pass: the case ORs it with a code bit that is 0 from reset and 1 once the
# pass has stepped the codes. Only the simulation takes the changed copy.
# The power session reads the released netlist and its parasitics, so the
# gated nets' toggles come from the simulation and the annotation stays
# whole. The top's run of make idle-power-activity stands beside it.
IDLE_ACTIVITY_BAD_OUT = $(CHECKS)/idle_power_activity_bad

idle-power-activity-bad: $(CELL_MODELS)
	rm -rf $(IDLE_ACTIVITY_BAD_OUT) && mkdir -p $(IDLE_ACTIVITY_BAD_OUT)
	test -f $(IDLE_ACTIVITY_OUT)/dfea_top/summary.txt || \
	  { echo "$@: no top run in $(IDLE_ACTIVITY_OUT)/dfea_top, make idle-power-activity first"; exit 1; }
	sed -f $(ROOT)/tests/cases/idle_enable_after_pass.sed $(PART_NETLIST) > $(IDLE_ACTIVITY_BAD_OUT)/dfea_part.v
	test $$(grep -c 'idle_enable_held ));$$' $(IDLE_ACTIVITY_BAD_OUT)/dfea_part.v) -eq 5 || \
	  { echo "$@: the case did not change the five corr gates"; exit 1; }
	$(call idle-record,dfea_part,$(IDLE_ACTIVITY_BAD_OUT)/dfea_part.v,$(IDLE_ACTIVITY_BAD_OUT)/dfea_part,activity)
	$(call idle-analysis,dfea_part,$(IDLE_ACTIVITY_BAD_OUT)/dfea_part)
	$(call expect-failure,$(call idle_judge,$(IDLE_ACTIVITY_BAD_OUT),$(IDLE_ACTIVITY_BAD_OUT)/dfea_part,$(IDLE_ACTIVITY_OUT)/dfea_top) \
	  --gates-closed,$(IDLE_ACTIVITY_BAD_OUT)/idle_power.log,FAIL dfea_part: [0-9]* of [0-9]* clock nets behind a gate toggle)

# INGRESS UNDER PHY TRAFFIC
# Idle from reset, but with a random PHY word and valid bits in every cycle
# and no window. The figure has no limit. It is set against the idle run
# from reset of the same netlists, which must be there and newer than them.
idle-power-ingress: $(CELL_MODELS)
	for level in dfea_part dfea_top; do \
	  test $(IDLE_OUT)/$$level/summary.txt -nt $(PART_NETLIST) -a $(IDLE_OUT)/$$level/summary.txt -nt $(TOP_NETLIST) || \
	    { echo "idle power: FAIL no run from reset of these netlists in $(IDLE_OUT)/$$level, make idle-power-reset first"; exit 1; }; \
	done
	$(call idle-record,dfea_part,$(PART_NETLIST),$(IDLE_INGRESS_OUT)/dfea_part,ingress)
	$(call idle-analysis,dfea_part,$(IDLE_INGRESS_OUT)/dfea_part)
	$(call idle-record,dfea_top,$(TOP_NETLIST) $(PART_NETLIST),$(IDLE_INGRESS_OUT)/dfea_top,ingress)
	$(call idle-analysis,dfea_top,$(IDLE_INGRESS_OUT)/dfea_top)
	for level in dfea_part dfea_top; do \
	  cmp -s $(IDLE_OUT)/$$level/files.f $(IDLE_INGRESS_OUT)/$$level/files.f || \
	    { echo "idle power: FAIL the run from reset in $(IDLE_OUT)/$$level simulated other files"; exit 1; }; \
	done
	rm -f $(IDLE_INGRESS_OUT)/ingress.rpt
	python3 $(ROOT)/scripts/idle_power.py ingress $(IDLE_INGRESS_OUT)/ingress.rpt \
	  --part $(IDLE_INGRESS_OUT)/dfea_part/summary.txt --top $(IDLE_INGRESS_OUT)/dfea_top/summary.txt \
	  --idle-part $(IDLE_OUT)/dfea_part/summary.txt --idle-top $(IDLE_OUT)/dfea_top/summary.txt \
	  --cycles $(IDLE_RECORD_CYCLES) > /dev/null; status=$$?; cat $(IDLE_INGRESS_OUT)/ingress.rpt || exit 1; exit $$status

# The comparison must refuse a traffic run whose PHY inputs stand still, which
# would give no change at all: the run from reset is passed as the traffic
# run.
idle-power-ingress-bad:
	mkdir -p $(CHECKS)/bad
	test -f $(IDLE_INGRESS_OUT)/dfea_top/summary.txt || \
	  { echo "$@: no run in $(IDLE_INGRESS_OUT), make idle-power-ingress first"; exit 1; }
	$(call expect-failure,python3 $(ROOT)/scripts/idle_power.py ingress $(CHECKS)/bad/ingress.rpt \
	  --part $(IDLE_OUT)/dfea_part/summary.txt --top $(IDLE_INGRESS_OUT)/dfea_top/summary.txt \
	  --idle-part $(IDLE_OUT)/dfea_part/summary.txt --idle-top $(IDLE_OUT)/dfea_top/summary.txt \
	  --cycles $(IDLE_RECORD_CYCLES),$(CHECKS)/bad/ingress.log,FAIL dfea_part: 325 PHY input bits never toggle under PHY traffic)

# The partition alone, for a partition layout before the top's: its summary,
# without the judgement, which needs both levels.
.PHONY: idle-power-part
idle-power-part: $(CELL_MODELS)
	$(call idle-record,dfea_part,$(PART_NETLIST),$(IDLE_OUT)/dfea_part)
	$(call idle-analysis,dfea_part,$(IDLE_OUT)/dfea_part)
	cat $(IDLE_OUT)/dfea_part/summary.txt

idle-power-1.1: IDLE_BASELINE = 1
idle-power-1.1: IDLE_OUT = $(CHECKS)/idle_power_1.1
idle-power-1.1: PART_NETLIST = $(IDLE_BASELINE_SIGNOFF)/dfea_part/layout/final.v
idle-power-1.1: TOP_NETLIST = $(IDLE_BASELINE_SIGNOFF)/dfea_top/layout/final.v
idle-power-1.1: PART_PARASITICS = $(IDLE_BASELINE_SIGNOFF)/dfea_part/parasitics
idle-power-1.1: TOP_PARASITICS = $(IDLE_BASELINE_SIGNOFF)/dfea_top/parasitics

# The check must fail on the partition's dump from reset with the clock tree
# nets cut out. The power engine would then carry the clock port's rate
# through the buffers by itself, as it would through a clock gate, and give
# much the same figure. The dumps are those of make idle-power on the
# release's netlists; the top's run stands beside the cut partition.
IDLE_BAD_OUT = $(CHECKS)/idle_power_bad

idle-power-bad:
	rm -rf $(IDLE_BAD_OUT) && mkdir -p $(IDLE_BAD_OUT)/dfea_part
	test -f $(IDLE_OUT)/dfea_part/idle.vcd || { echo "$@: no dump in $(IDLE_OUT)/dfea_part, make idle-power first"; exit 1; }
	test -f $(IDLE_OUT)/dfea_top/summary.txt || { echo "$@: no top run in $(IDLE_OUT)/dfea_top, make idle-power first"; exit 1; }
	sed -f $(ROOT)/tests/cases/idle_clock_nets_cut.sed $(IDLE_OUT)/dfea_part/idle.vcd > $(IDLE_BAD_OUT)/dfea_part/idle.vcd
	test $$(grep -c '^\$$var' $(IDLE_BAD_OUT)/dfea_part/idle.vcd) -lt $$(grep -c '^\$$var' $(IDLE_OUT)/dfea_part/idle.vcd) || \
	  { echo "$@: the cut took no net out of the dump"; exit 1; }
	$(call idle-analysis,dfea_part,$(IDLE_BAD_OUT)/dfea_part)
	$(call expect-failure,$(call idle_judge,$(IDLE_BAD_OUT),$(IDLE_BAD_OUT)/dfea_part,$(IDLE_OUT)/dfea_top),$(IDLE_BAD_OUT)/idle_power.log,FAIL dfea_part: [0-9]* of [0-9]* clock nets without activity from the simulation)

# PEAK POWER BY GROUP
# Sign-off's power figure on the workload, split into the idle run's groups
# (banks, registers, clock tree, gates, logic) and leakage, for release 1.2
# and for release 1.1, each from its own sign-off run and idle run. make
# idle-power and make idle-power-1.1 first.
.PHONY: peak-split peak-split-bad
PEAK_OUT = $(CHECKS)/peak_split

# $(1): sign-off outputs, $(2): idle-power folder, $(3): label.
peak_split = python3 $(ROOT)/scripts/peak_split.py --label "$(3)" \
  --part-power $(1)/dfea_part/power/instances.tsv --part-groups $(2)/dfea_part/instances.tsv \
  --top-power $(1)/dfea_top/power/instances.tsv --top-groups $(2)/dfea_top/instances.tsv

peak-split:
	mkdir -p $(PEAK_OUT)
	$(call peak_split,$(SIGNOFF_OUT),$(IDLE_OUT),release 1.2: $(SIGNOFF_OUT)) > $(PEAK_OUT)/1.2.txt || { cat $(PEAK_OUT)/1.2.txt; exit 1; }
	$(call peak_split,$(IDLE_BASELINE_SIGNOFF),$(CHECKS)/idle_power_1.1,release 1.1: $(IDLE_BASELINE_SIGNOFF)) \
	  > $(PEAK_OUT)/1.1.txt || { cat $(PEAK_OUT)/1.1.txt; exit 1; }
	cat $(PEAK_OUT)/1.1.txt $(PEAK_OUT)/1.2.txt

# The split must fail where the partition's group table lacks its first
# register.
peak-split-bad:
	mkdir -p $(CHECKS)/bad
	awk -F'\t' '!done && $$3 == "registers" { done = 1; next } { print }' $(IDLE_OUT)/dfea_part/instances.tsv \
	  > $(CHECKS)/bad/peak_groups.tsv
	test $$(wc -l < $(CHECKS)/bad/peak_groups.tsv) -lt $$(wc -l < $(IDLE_OUT)/dfea_part/instances.tsv)
	$(call expect-failure,python3 $(ROOT)/scripts/peak_split.py --label bad \
	  --part-power $(SIGNOFF_OUT)/dfea_part/power/instances.tsv --part-groups $(CHECKS)/bad/peak_groups.tsv \
	  --top-power $(SIGNOFF_OUT)/dfea_top/power/instances.tsv --top-groups $(IDLE_OUT)/dfea_top/instances.tsv,$(CHECKS)/bad/peak_split.log,FAIL .*1 instances with power and no group)
