# CLOCK STAGES
# The core clock's rising arrival at each trunk and H-tree stage down to the
# PHY port registers of the nearest and the farthest partition, flat, at SS
# on sign-off's parasitics.
STAGE_PARTS = u_part_0 u_part_7

.PHONY: clock-stages
clock-stages: $(foreach part,$(STAGE_PARTS),$(CHECKS)/clock_stages/$(part).rpt)

$(CHECKS)/clock_stages/%.rpt: FORCE
	mkdir -p $(@D)
	rm -f $@
	$(FLOW) vars > /dev/null
	. $(FLOW_VARS) && STAGES_LIBS="$$SLOW_LIB_FILES" STAGES_PART_NETLIST=$(PART_NETLIST) STAGES_TOP_NETLIST=$(TOP_NETLIST) \
	  STAGES_SDC=$(CONSTRAINTS)/dfea_top/func.sdc STAGES_TOP_SPEF=$(TOP_PARASITICS)/SS.spef \
	  STAGES_PART_SPEF=$(PART_PARASITICS)/SS.spef STAGES_PART=$* STAGES_REPORT=$@ \
	  timeout $(CHECK_TIMEOUT_S) $(LAYOUT_SHELL) $(ROOT)/scripts/clock_stages.tcl > $(@:.rpt=.log) 2>&1 || \
	  { tail -20 $(@:.rpt=.log); exit 1; }
	cat $@

.PHONY: vars-file
vars-file:
	$(FLOW) vars > /dev/null

# REPEATER STUDY
# Delay per stage of SLVT repeaters on a uniform wire, with the resistance and
# capacitance per micron that sign-off's extraction gave a trunk span of
# top-signoff-4 (1,977 ohm and 18.7 fF over 141 um, vias included).
STUDY_OHM_PER_UM = 14.0
STUDY_FF_PER_UM = 0.133
STUDY_CELLS = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL INVx11_ASAP7_75t_SL INVx13_ASAP7_75t_SL
STUDY_LENGTHS = 75 100 125 150 175

.PHONY: repeater-study
repeater-study: $(CHECKS)/repeater_study.rpt

$(CHECKS)/repeater_study.rpt: $(ROOT)/scripts/repeater_study.tcl
	mkdir -p $(@D)
	rm -f $@
	$(FLOW) vars > /dev/null
	. $(FLOW_VARS) && STUDY_OHM_PER_UM=$(STUDY_OHM_PER_UM) STUDY_FF_PER_UM=$(STUDY_FF_PER_UM) STUDY_WORK=$(CHECKS)/repeater_study \
	  STUDY_LIBS="$$SLOW_LIB_FILES" STUDY_CELLS="$(STUDY_CELLS)" STUDY_LENGTHS="$(STUDY_LENGTHS)" STUDY_REPORT=$@ \
	  $(LAYOUT_SHELL) $(ROOT)/scripts/repeater_study.tcl > $(@:.rpt=.log) 2>&1 || { tail -20 $(@:.rpt=.log); exit 1; }
	test $$(wc -l < $@) -eq $$(( $(words $(STUDY_CELLS)) * $(words $(STUDY_LENGTHS)) + 1 )) || { echo "repeater study: rows missing in $@"; exit 1; }
	cat $@
