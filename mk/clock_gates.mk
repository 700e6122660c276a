# CLOCK GATES AT A STAGE
# Clock arrival at the free and gated registers and at each gate's
# registers, and the enables' gating checks, on the clock tree database with
# placement parasitics (make clock-gates) or after global routing
# (CLOCK_GATES_STAGE=grt).
.PHONY: clock-gates
CLOCK_GATES_STAGE ?= cts
clock_gates_db = $(if $(filter grt,$(CLOCK_GATES_STAGE)),$(FLOW_RESULTS)/5_1_grt.odb,$(FLOW_RESULTS)/4_cts.odb)
clock_gates_parasitics = $(if $(filter grt,$(CLOCK_GATES_STAGE)),global_routing,placement)

clock-gates:
	mkdir -p $(OUT)/reports
	rm -f $(OUT)/reports/clock_gates_$(CLOCK_GATES_STAGE).rpt
	$(FLOW) run RUN_SCRIPT=$(ROOT)/scripts/report_clock_gates.tcl RUN_LOG_NAME_STEM=clock_gates_$(CLOCK_GATES_STAGE) \
	  STAGE_DB=$(clock_gates_db) STAGE_PARASITICS=$(clock_gates_parasitics) TIMING_MODE=func \
	  TIMING_SDC=$(ROOT)/constraints/$(LEVEL)/func.sdc STAGE_REPORT=$(OUT)/reports/clock_gates_$(CLOCK_GATES_STAGE).rpt > /dev/null
	grep -E '^(slow|fast) ' $(OUT)/reports/clock_gates_$(CLOCK_GATES_STAGE).rpt | grep -v ' gate '
