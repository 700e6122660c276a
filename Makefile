LEVEL ?= dfea_part
THREADS ?= 4
BUILD_DIR ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM = asap7
MODES = func shift mbist

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
ROOT := $(CURDIR)
OUT = $(ROOT)/$(BUILD_DIR)/$(LEVEL)
FLOW_CONFIG = $(ROOT)/flow/$(LEVEL)/config.mk
FLOW_WORK = $(OUT)/flow
FLOW_RESULTS = $(FLOW_WORK)/results/$(PLATFORM)/$(LEVEL)/base
FLOW_VARS = $(FLOW_WORK)/objects/$(PLATFORM)/$(LEVEL)/base/vars.sh
FLOW_LOGS = $(FLOW_WORK)/logs/$(PLATFORM)/$(LEVEL)/base
STAMPS = $(OUT)/stamps
SYNTH_NETLIST = $(OUT)/synth/$(LEVEL).v

space := $(subst ,, )
comma := ,

# Clocks and scan ports of each level, for the equivalence check. A level
# may set them otherwise in its own level.mk.
LEVEL_CLOCKS = core_clk
LEVEL_SCAN_OUTPUTS = scan_out
LEVEL_SCAN_ENABLE = scan_en
-include $(ROOT)/flow/$(LEVEL)/level.mk

include tools/tools.mk

# The flow's steps run one after another, whatever -j this make has.
FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_WORK) NUM_CORES=$(THREADS) $(LAYOUT_FLOW_ARGS)

.PHONY: synth floorplan place reports synth-part place-part ci-part synth-top place-top \
  check-floorplan check-floorplan-bad early equivalence FORCE

# LEVELS
synth-part:
	$(MAKE) LEVEL=dfea_part synth

place-part:
	$(MAKE) LEVEL=dfea_part place

synth-top:
	$(MAKE) LEVEL=dfea_top synth

place-top:
	$(MAKE) LEVEL=dfea_top place

ci-part:
	$(MAKE) LEVEL=dfea_part place check-floorplan check-floorplan-bad early equivalence

# CONTENT STAMPS
# A stamp is written again only when the hash of its inputs changes, so that
# a stage is redone when an input's content changes, not its date.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

LEVEL_FLOW_FILES = $(sort $(wildcard $(ROOT)/flow/$(LEVEL)/*))
FLOW_SDC = $(ROOT)/constraints/$(LEVEL)/func.sdc
REPORT_SCRIPTS = $(addprefix $(ROOT)/scripts/,write_placed.tcl report_timing.tcl route_trial.tcl save_image.tcl)

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(sort $(wildcard $(ROOT)/rtl/*.sv)) $(FLOW_SDC) $(FLOW_CONFIG) $(ROOT)/tools/synth.tcl $(ROOT)/tools/tools.mk)

$(STAMPS)/floorplan.sha: FORCE
	$(call stamp,$(SYNTH_NETLIST) $(FLOW_SDC) $(LEVEL_FLOW_FILES) $(ROOT)/tools/tools.mk)

$(STAMPS)/place.sha: FORCE
	$(call stamp,$(STAMPS)/floorplan.sha $(LEVEL_FLOW_FILES))

$(STAMPS)/reports.sha: FORCE
	$(call stamp,$(STAMPS)/place.sha $(wildcard $(ROOT)/constraints/$(LEVEL)/*.sdc) $(REPORT_SCRIPTS))

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	rm -f $@
	$(FLOW) vars > /dev/null
	$(call run-synthesis,$(OUT)/synth,$(FLOW_VARS))
	$(call synthesis-summary,$(OUT)/synth)

# FLOORPLAN
# Macros, taps, power grid, pins and the scan flops.
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(STAMPS)/floorplan.sha: $(SYNTH_NETLIST)

$(FLOW_RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	rm -f $@
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# PLACEMENT
# The first placement, which the scan chains follow, then the timing-driven
# global placement.
place: $(OUT)/placed.def reports

$(STAMPS)/place.sha: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/3_3_place_gp.odb: $(STAMPS)/place.sha
	rm -f $@
	$(FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(STAMPS)/reports.sha: $(FLOW_RESULTS)/3_3_place_gp.odb

$(OUT)/placed.def: $(STAMPS)/reports.sha
	rm -f $@
	$(FLOW) run RUN_SCRIPT=$(ROOT)/scripts/write_placed.tcl RUN_LOG_NAME_STEM=write_placed \
	  PLACED_DB=$(FLOW_RESULTS)/3_3_place_gp.odb PLACED_DEF=$@ PLACED_NETLIST=$(OUT)/placed.v

# REPORTS
# Worst slack of each mode at both corners, with wires estimated from the
# placement, the congestion of a trial global route, and a picture.
reports: $(foreach mode,$(MODES),$(OUT)/reports/timing_$(mode).rpt) $(OUT)/reports/congestion.rpt $(OUT)/placed.png

$(OUT)/reports/timing_%.rpt: $(STAMPS)/reports.sha
	mkdir -p $(@D)
	rm -f $@
	$(FLOW) run RUN_SCRIPT=$(ROOT)/scripts/report_timing.tcl RUN_LOG_NAME_STEM=timing_$* \
	  PLACED_DB=$(FLOW_RESULTS)/3_3_place_gp.odb TIMING_MODE=$* TIMING_SDC=$(ROOT)/constraints/$(LEVEL)/$*.sdc TIMING_REPORT=$@

$(OUT)/reports/congestion.rpt: $(STAMPS)/reports.sha
	mkdir -p $(@D)
	rm -f $@
	$(FLOW) run RUN_SCRIPT=$(ROOT)/scripts/route_trial.tcl RUN_LOG_NAME_STEM=route_trial \
	  PLACED_DB=$(FLOW_RESULTS)/3_3_place_gp.odb CONGESTION_MARKERS=$(OUT)/reports/congestion_markers.rpt
	sed -n '/Final congestion report/,/Total wirelength/p' $(FLOW_LOGS)/route_trial.log > $@.new
	grep -q 'Total wirelength' $@.new || { echo "no congestion table in $(FLOW_LOGS)/route_trial.log"; exit 1; }
	mv $@.new $@

$(OUT)/placed.png: $(OUT)/placed.def
	$(FLOW) vars > /dev/null
	. $(FLOW_VARS) && PLACED_DEF=$< PLACED_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit $(ROOT)/scripts/save_image.tcl > $(OUT)/reports/save_image.log 2>&1

# CHECKS
check-floorplan: $(OUT)/placed.def
	$(FLOW) vars > /dev/null
	. $(FLOW_VARS) && PLACED_DEF=$< $(LAYOUT_SHELL) $(ROOT)/scripts/check_floorplan.tcl 2>&1 | \
	  tee $(OUT)/reports/check_floorplan.log

# The check must fail on a layout with one PHY pin moved to the north edge.
check-floorplan-bad: $(OUT)/placed.def
	$(FLOW) vars > /dev/null
	. $(FLOW_VARS) && PLACED_DEF=$< CHECK_CASE=$(ROOT)/tests/cases/pin_on_north_edge.tcl \
	  $(LAYOUT_SHELL) $(ROOT)/scripts/check_floorplan.tcl > $(OUT)/reports/check_floorplan_bad.log 2>&1; \
	  status=$$?; cat $(OUT)/reports/check_floorplan_bad.log; \
	  if [ $$status -eq 0 ]; then echo "check-floorplan-bad: the check passed a bad layout"; exit 1; fi; \
	  grep -q 'FAIL pins: .*phy_dec\[0\] on the north edge' $(OUT)/reports/check_floorplan_bad.log || \
	  { echo "check-floorplan-bad: the check failed for another reason"; exit 1; }

# Sign-off's early checks of the constraints and taps, on the placed layout.
early: $(OUT)/placed.def
	signoff run signoff/$(LEVEL).toml --early $(BUILD_DIR)/$(LEVEL)/placed.def

# The placed netlist, scan chains and port buffers included, against the RTL.
equivalence: $(OUT)/placed.v
	$(FLOW) vars > /dev/null
	$(call run-equivalence,$(OUT)/equivalence,$(FLOW_VARS),$(OUT)/placed.v,$(OUT)/synth/stages)

$(OUT)/placed.v: $(OUT)/placed.def

FORCE:
