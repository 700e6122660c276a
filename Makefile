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

# TOP LAYOUT BASE
# The top's layout is that of release 1.3, built again from that release's RTL, and a functional ECO on
# the routed layout brings it to the RTL in rtl/ (scripts/reset_eco.tcl). Sign-off compares the final
# netlist with a synthesis of rtl/, which also serves the early checks.
# The base takes its constraints from a commit of its own, so that a later change of the constraints,
# which the ECO and sign-off read, leaves the base as it is.
TOP_BASE_COMMIT = 45a1a4a
TOP_BASE_CONSTRAINTS_COMMIT = 8b7bd73
TOP_BASE_RTL = $(ROOT)/$(BUILD_DIR)/dfea_top/base_rtl
TOP_BASE_SDC = $(TOP_BASE_RTL)/constraints/dfea_top
TOP_RTL_SYNTH = $(ROOT)/$(BUILD_DIR)/dfea_top/synth_rtl/dfea_top.v
LEVEL_FLOW_ARGS = $(if $(filter dfea_top,$(LEVEL)),TOP_RTL=$(TOP_BASE_RTL)/rtl TOP_CONSTRAINTS=$(TOP_BASE_SDC))

# The flow's steps run one after another, whatever -j this make has.
FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_WORK) NUM_CORES=$(THREADS) $(LAYOUT_FLOW_ARGS) $(LEVEL_FLOW_ARGS)

.PHONY: synth floorplan place reports synth-part place-part ci-part synth-top place-top \
  check-floorplan check-floorplan-bad early equivalence FORCE

# CONTINUOUS INTEGRATION
# The README's test command: the benches, coverage and mutants of both levels,
# the partition through global placement with its checks, and the early
# constraint checks of the top on its synthesized netlist. The three strands
# share no files, so they run side by side; the top's function checks are
# the longest. The flow strand stays serial, since its steps share the
# partition's build folder.
SIGNOFF_CI = lock,design,bench,coverage,mutants
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_PART_JOBS ?= $(SIGNOFF_JOBS)
SIGNOFF_TOP_JOBS ?= $(SIGNOFF_JOBS)

.PHONY: test test-function test-function-part test-function-top test-flow early-top
test:
	$(MAKE) --no-print-directory -j3 test-function-part test-function-top test-flow

test-function: test-function-part test-function-top

test-function-part:
	signoff run signoff/dfea_part.toml --only $(SIGNOFF_CI) -j $(SIGNOFF_PART_JOBS) --out $(BUILD_DIR)/signoff/dfea_part.ci

test-function-top:
	signoff run signoff/dfea_top.toml --only $(SIGNOFF_CI) -j $(SIGNOFF_TOP_JOBS) --out $(BUILD_DIR)/signoff/dfea_top.ci

test-flow:
	$(MAKE) --no-print-directory -j1 ci-part
	$(MAKE) --no-print-directory -j1 early-top

# The top's synthesis reads the partition's timing views, so the partition
# goes through to its views first.
early-top:
	$(MAKE) LEVEL=dfea_part views
	$(MAKE) LEVEL=dfea_top synth-rtl
	signoff run signoff/dfea_top.toml --early $(TOP_RTL_SYNTH)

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
FLOW_SDC = $(if $(filter dfea_top,$(LEVEL)),$(TOP_BASE_SDC),$(ROOT)/constraints/$(LEVEL))/func.sdc
REPORT_SCRIPTS = $(addprefix $(ROOT)/scripts/,write_placed.tcl report_timing.tcl route_trial.tcl save_image.tcl)

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(if $(filter dfea_top,$(LEVEL)),$(TOP_BASE_RTL)/commit,$(sort $(wildcard $(ROOT)/rtl/*.sv))) $(FLOW_SDC) \
	  $(FLOW_CONFIG) $(ROOT)/tools/synth.tcl $(ROOT)/tools/tools.mk $(if $(filter dfea_top,$(LEVEL)),$(TOP_PART_LIBS)))

# The RTL and constraints of the top's base come from their commits.
$(TOP_BASE_RTL)/commit: FORCE
	if [ "$$(cat $@ 2>/dev/null)" != "$(TOP_BASE_COMMIT) $(TOP_BASE_CONSTRAINTS_COMMIT)" ]; then \
	  rm -rf $(TOP_BASE_RTL) && mkdir -p $(TOP_BASE_RTL) && \
	  git -C $(ROOT) archive $(TOP_BASE_COMMIT) rtl | tar -x -C $(TOP_BASE_RTL) && \
	  git -C $(ROOT) archive $(TOP_BASE_CONSTRAINTS_COMMIT) constraints/dfea_top | tar -x -C $(TOP_BASE_RTL) && \
	  echo "$(TOP_BASE_COMMIT) $(TOP_BASE_CONSTRAINTS_COMMIT)" > $@; fi

ifeq ($(LEVEL),dfea_top)
$(STAMPS)/synth.sha: $(TOP_BASE_RTL)/commit
endif

# SYNTHESIS OF THE TOP'S RTL
# In a flow folder of its own, so that its variables leave the layout's alone.
.PHONY: synth-rtl
synth-rtl: $(TOP_RTL_SYNTH)

TOP_RTL_STAMPS = $(ROOT)/$(BUILD_DIR)/dfea_top/stamps
TOP_RTL_FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/dfea_top/config.mk \
  WORK_HOME=$(ROOT)/$(BUILD_DIR)/dfea_top/flow_rtl NUM_CORES=$(THREADS) $(LAYOUT_FLOW_ARGS) TOP_RTL=$(ROOT)/rtl \
  TOP_CONSTRAINTS=$(ROOT)/constraints/dfea_top

$(TOP_RTL_STAMPS)/synth_rtl.sha: FORCE
	$(call stamp,$(sort $(wildcard $(ROOT)/rtl/*.sv)) $(ROOT)/constraints/dfea_top/func.sdc $(ROOT)/flow/dfea_top/config.mk \
	  $(ROOT)/tools/synth.tcl $(ROOT)/tools/tools.mk $(foreach corner,$(VIEW_CORNERS),$(ROOT)/$(BUILD_DIR)/dfea_part/views/dfea_part_$(corner).lib))

$(TOP_RTL_SYNTH): $(TOP_RTL_STAMPS)/synth_rtl.sha $(ROOT)/$(BUILD_DIR)/dfea_top/views/dfea_part.lef
	rm -f $@
	$(TOP_RTL_FLOW) vars > /dev/null
	$(call run-synthesis,$(@D),$(ROOT)/$(BUILD_DIR)/dfea_top/flow_rtl/objects/$(PLATFORM)/dfea_top/base/vars.sh)
	$(call synthesis-summary,$(@D))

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

# PARTITION BACK END
# Clock tree, routing and the final layout of the partition, its views for
# the top and its sign-off run. Each stage reports its slack in every mode.
.PHONY: cts grt route final views cts-part route-part final-part views-part signoff-part

cts-part:
	$(MAKE) LEVEL=dfea_part cts

route-part:
	$(MAKE) LEVEL=dfea_part route

final-part:
	$(MAKE) LEVEL=dfea_part final

views-part:
	$(MAKE) LEVEL=dfea_part views

# Sign-off writes its report to the default folder, where the top's levels
# check reads it.
signoff-part: final-part
	signoff run signoff/dfea_part.toml -j 8

# TOP BACK END
# The top's clock tree, routing and final layout on the partition's views,
# and its sign-off run, which reads the partition's own report.
.PHONY: cts-top route-top final-top signoff-top

cts-top:
	$(MAKE) LEVEL=dfea_top cts

route-top:
	$(MAKE) LEVEL=dfea_top route

final-top:
	$(MAKE) LEVEL=dfea_top final
	$(MAKE) LEVEL=dfea_top synth-rtl

signoff-top: final-top
	signoff run signoff/dfea_top.toml -j 8

# The partition's abstract covers its M5 pins with its M5 obstruction, so the
# top reads a copy notched around each pin.
TOP_PART_LEF = $(ROOT)/$(BUILD_DIR)/dfea_top/views/dfea_part.lef

$(TOP_PART_LEF): $(ROOT)/$(BUILD_DIR)/dfea_part/views/dfea_part.lef $(ROOT)/scripts/part_pin_access.py
	mkdir -p $(@D)
	python3 $(ROOT)/scripts/part_pin_access.py $< $@

# The top's synthesis and layout also time the partition by its Liberty views,
# so a new view redoes them.
TOP_PART_LIBS = $(foreach corner,$(VIEW_CORNERS),$(ROOT)/$(BUILD_DIR)/dfea_part/views/dfea_part_$(corner).lib)

ifeq ($(LEVEL),dfea_top)
$(STAMPS)/synth.sha: $(TOP_PART_LEF)
LEVEL_FLOW_FILES += $(TOP_PART_LEF) $(TOP_PART_LIBS)
endif

MODE_SDCS = $(foreach mode,$(MODES),$(ROOT)/constraints/$(LEVEL)/$(mode).sdc)
BASE_SDC_DIR = $(dir $(FLOW_SDC))

# $(1): stage, $(2): database, $(3): parasitics.
define stage-reports
$(OUT)/reports/$(1)_%.rpt: $(2) $(STAMPS)/stage_reports.sha
	mkdir -p $$(@D)
	rm -f $$@
	$$(FLOW) run RUN_SCRIPT=$(ROOT)/scripts/report_stage.tcl RUN_LOG_NAME_STEM=$(1)_$$* \
	  STAGE_DB=$(2) STAGE_PARASITICS=$(3) TIMING_MODE=$$* TIMING_SDC=$(ROOT)/constraints/$(LEVEL)/$$*.sdc \
	  STAGE_REPORT=$$@ > /dev/null
	grep -E '^(slow|fast|cells) ' $$@ | sed 's/^/$(1) $$*: /'
endef

$(STAMPS)/cts.sha: FORCE
	$(call stamp,$(STAMPS)/place.sha $(LEVEL_FLOW_FILES) $(foreach mode,$(MODES),$(BASE_SDC_DIR)$(mode).sdc))

$(STAMPS)/stage_reports.sha: FORCE
	$(call stamp,$(ROOT)/scripts/report_stage.tcl $(ROOT)/scripts/report_congestion.tcl)

$(STAMPS)/grt.sha: FORCE
	$(call stamp,$(STAMPS)/cts.sha)

$(STAMPS)/route.sha: FORCE
	$(call stamp,$(STAMPS)/grt.sha)

$(STAMPS)/final.sha: FORCE
	$(call stamp,$(STAMPS)/route.sha $(if $(FUNCTIONAL_ECO),$(STAMPS)/functional_eco.sha))

$(STAMPS)/views.sha: FORCE
	$(call stamp,$(STAMPS)/final.sha $(FLOW_SDC) $(ROOT)/scripts/write_views.tcl)

# CLOCK TREE
# Port buffers and repair of the placement, legalization, then the tree and
# the repair that follows it. A level whose shift mode needs hold repair of
# its own gets it in a second session on the same database.
SHIFT_HOLD_SCRIPT = $(wildcard $(ROOT)/flow/$(LEVEL)/shift_hold.tcl)
cts: $(foreach mode,$(MODES),$(OUT)/reports/cts_$(mode).rpt)

$(STAMPS)/cts.sha: $(FLOW_RESULTS)/3_3_place_gp.odb

$(FLOW_RESULTS)/4_cts.odb: $(STAMPS)/cts.sha
	rm -f $@
	$(FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts
	$(if $(SHIFT_HOLD_SCRIPT),$(FLOW) run RUN_SCRIPT=$(SHIFT_HOLD_SCRIPT) RUN_LOG_NAME_STEM=4_2_shift_hold \
	  STAGE_DB=$@ SHIFT_SDC=$(BASE_SDC_DIR)shift.sdc > /dev/null)

$(eval $(call stage-reports,cts,$(FLOW_RESULTS)/4_cts.odb,placement))

# GLOBAL ROUTE
# Repair against the router's wires and antenna repair. Detailed routing
# starts only from a global route without overflow.
grt: $(foreach mode,$(MODES),$(OUT)/reports/grt_$(mode).rpt) $(OUT)/reports/grt_overflow.rpt

$(STAMPS)/grt.sha: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sha
	rm -f $@
	$(FLOW) do-5_1_grt

$(OUT)/reports/grt_overflow.rpt: $(FLOW_RESULTS)/5_1_grt.odb $(STAMPS)/stage_reports.sha
	mkdir -p $(@D)
	rm -f $@
	$(FLOW) run RUN_SCRIPT=$(ROOT)/scripts/report_congestion.tcl RUN_LOG_NAME_STEM=grt_overflow \
	  STAGE_DB=$< CONGESTION_MARKERS=$(OUT)/reports/grt_markers.rpt > /dev/null
	sed -n '/Final congestion report/,/Total wirelength/p' $(FLOW_LOGS)/grt_overflow.log > $@.new
	grep -q 'Total wirelength' $@.new || { echo "no congestion table in $(FLOW_LOGS)/grt_overflow.log"; exit 1; }
	mv $@.new $@
	grep '^Total ' $@
	awk '$$1 == "Total" && $$NF != 0 { print "global route overflows: " $$0; exit 1 }' $@

$(eval $(call stage-reports,grt,$(FLOW_RESULTS)/5_1_grt.odb,global_routing))

# DETAILED ROUTE
# A level with a functional ECO keeps its routed base as 5_2_base.odb, and the ECO brings 5_2_route.odb
# from it, with two more rounds of the timing ECO after it.
FUNCTIONAL_ECO = $(if $(filter dfea_top,$(LEVEL)),$(ROOT)/scripts/reset_eco.tcl)
ROUTED = $(FLOW_RESULTS)/$(if $(FUNCTIONAL_ECO),5_2_base,5_2_route).odb

route: grt $(ROUTED) $(if $(FUNCTIONAL_ECO),$(OUT)/functional_eco/done)

$(STAMPS)/route.sha: $(OUT)/reports/grt_overflow.rpt

$(ROUTED): $(STAMPS)/route.sha
	rm -f $@
	$(FLOW) do-5_2_route
	grep -E 'Number of violations|Total wire length' $(FLOW_LOGS)/5_2_route.log | tail -2
	$(foreach round,$(ECO_ROUNDS),$(call eco-round,$(round),$(word $(round),$(ECO_MODES)),$(BASE_SDC_DIR)))
	$(if $(FUNCTIONAL_ECO),cp $(FLOW_RESULTS)/5_2_route.odb $@)

# FUNCTIONAL ECO
# The edits, a detailed route that must leave no violation, then a shift round of the timing ECO and
# three functional ones. A round judges slew before its own routing, and in the crossbar's second stage
# beside partition 6 the pins that one round resized came over the limit in the next: with one and with
# two functional rounds, sign-off read one and three pins up to 12.5 ps over its 320 ps.
FUNCTIONAL_ECO_MODES = shift func func func
FUNCTIONAL_ECO_ROUNDS = $(shell seq $(words x $(ECO_MODES)) $(words $(ECO_MODES) $(FUNCTIONAL_ECO_MODES)))

$(STAMPS)/functional_eco.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(STAMPS)/route.sha $(FUNCTIONAL_ECO) $(ECO_SCRIPT) $(MODE_SDCS); echo "rounds $(FUNCTIONAL_ECO_MODES)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi

$(OUT)/functional_eco/done: $(ROUTED) $(STAMPS)/functional_eco.sha
	rm -f $@
	mkdir -p $(@D)
	cp $(ROUTED) $(FLOW_RESULTS)/5_2_route.odb
	$(FLOW) run RUN_SCRIPT=$(FUNCTIONAL_ECO) RUN_LOG_NAME_STEM=5_2_functional_eco STAGE_DB=$(FLOW_RESULTS)/5_2_route.odb \
	  ECO_DRC_REPORT=$(@D)/drc.rpt > /dev/null
	grep '^eco reset:' $(FLOW_LOGS)/5_2_functional_eco.log
	test -f $(@D)/drc.rpt && ! test -s $(@D)/drc.rpt || { echo "functional ECO: routing violations left, $(@D)/drc.rpt"; exit 1; }
	$(foreach round,$(FUNCTIONAL_ECO_ROUNDS),$(call eco-round,$(round),$(word $(round),$(ECO_MODES) $(FUNCTIONAL_ECO_MODES)),$(ROOT)/constraints/$(LEVEL)/))
	touch $@

# ECO
# A level with an ECO script has its last setup and hold misses repaired on
# the routed layout, one mode after the other, each in a session of its own
# on extracted wires. The functional mode comes again last, since the hold
# cells of the shift mode can cost its setup a few ps. The router must leave
# no violation.
ECO_SCRIPT = $(wildcard $(ROOT)/flow/$(LEVEL)/eco.tcl)

# The ECO extracts the layout with OpenROAD's own extractor, which sign-off
# uses, in place of the router's, which read the routed top up to 25 ps
# faster.
EXTRACTION_EXE ?= openroad
EXTRACTION_SCRIPT = $(ROOT)/scripts/extract_openroad.tcl
ECO_MODES = $(if $(ECO_SCRIPT),func shift func)
ECO_ROUNDS = $(shell seq 1 $(words $(ECO_MODES)))

# $(1): round, $(2): mode, $(3): folder of the constraints.
define eco-round
$(FLOW) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_2_eco_$(1)_$(2) STAGE_DB=$(FLOW_RESULTS)/5_2_route.odb \
	  ECO_SDC=$(3)$(2).sdc ECO_SPEF=$(OUT)/reports/eco_$(1)_$(2).spef ECO_TRIM=$(if $(filter 1,$(1)),1,0) \
	  ECO_DRC_REPORT=$(OUT)/reports/eco_$(1)_$(2)_drc.rpt EXTRACTION_EXE=$(EXTRACTION_EXE) \
	  EXTRACTION_SCRIPT=$(EXTRACTION_SCRIPT) > /dev/null
	grep -E '^eco:|Number of violations' $(FLOW_LOGS)/5_2_eco_$(1)_$(2).log | tail -2
	grep 'Number of violations' $(FLOW_LOGS)/5_2_eco_$(1)_$(2).log | tail -1 | grep -q 'Number of violations = 0\.'

endef

# PICTURE
# The metal layers of the final GDS, for the README.
PYTHON_EXE ?= python3

.PHONY: image
image: $(OUT)/final/$(LEVEL).png

# The top's M8 and M9 carry only the bump straps, which would hide the rest.
IMAGE_ARGS = $(if $(filter dfea_top,$(LEVEL)),1440 7,720)

$(OUT)/final/$(LEVEL).png: $(OUT)/final/$(LEVEL).gds
	$(PYTHON_EXE) $(ROOT)/scripts/layout_image.py $< $@ $(IMAGE_ARGS)

# FINAL LAYOUT
# Fill cells, the final database and DEF, which the flow writes before it
# extracts, and the GDS. Sign-off reads the copies in final/.
final: $(OUT)/final/$(LEVEL).def $(OUT)/final/$(LEVEL).gds $(foreach mode,$(MODES),$(OUT)/reports/final_$(mode).rpt) \
  $(if $(FUNCTIONAL_ECO),$(OUT)/final/$(LEVEL)_base.def)

$(STAMPS)/final.sha: $(if $(FUNCTIONAL_ECO),$(OUT)/functional_eco/done,$(FLOW_RESULTS)/5_2_route.odb)

$(FLOW_RESULTS)/6_final.odb: $(STAMPS)/final.sha
	rm -f $@
	$(FLOW) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

$(OUT)/final/$(LEVEL).def: $(FLOW_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(FLOW_RESULTS)/6_final.def $@

$(OUT)/final/$(LEVEL).gds: $(FLOW_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(FLOW_RESULTS)/6_final.gds $@

$(eval $(call stage-reports,final,$(FLOW_RESULTS)/6_final.odb,extracted))

# The routed base of a functional ECO, which sign-off's frozen check compares with the final layout.
$(OUT)/final/$(LEVEL)_base.def: $(ROUTED)
	mkdir -p $(@D)
	rm -f $@
	$(FLOW) run RUN_SCRIPT=$(ROOT)/scripts/write_def.tcl RUN_LOG_NAME_STEM=base_def STAGE_DB=$(ROUTED) DEF_FILE=$@ > /dev/null
	test -s $@

# VIEWS
# The abstract and a Liberty view for each corner, each written in a session
# of its own. Their constraints are the functional ones without driving
# cells, which would add the clock port's driver to every arc, and with
# scan_en free, so that the scan arcs are in the views too.
VIEW_CORNERS = slow fast typical

views: $(OUT)/views/$(LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(OUT)/views/$(LEVEL)_$(corner).lib)

$(STAMPS)/views.sha: $(FLOW_RESULTS)/6_final.odb

$(OUT)/views/$(LEVEL).sdc: $(STAMPS)/views.sha
	mkdir -p $(@D)
	sed -e '/^set_driving_cell/d' -e '/^set_case_analysis .*scan_en/d' $(FLOW_SDC) > $@
	if grep -n -e set_driving_cell -e 'case_analysis.*scan_en' $@; then echo "$@ still holds the lines above"; exit 1; fi

$(OUT)/views/$(LEVEL)_%.lib: $(OUT)/views/$(LEVEL).sdc
	rm -f $@
	$(FLOW) run RUN_SCRIPT=$(ROOT)/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$* \
	  VIEW_CORNER=$* VIEW_SDC=$< VIEW_LIB=$@ FINAL_DB=$(FLOW_RESULTS)/6_final.odb \
	  FINAL_SPEF=$(FLOW_RESULTS)/6_final.spef $(if $(filter slow,$*),VIEW_LEF=$(OUT)/views/$(LEVEL).lef) > /dev/null
	test -s $@

$(OUT)/views/$(LEVEL).lef: $(OUT)/views/$(LEVEL)_slow.lib
	test -s $@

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

# The check must fail on a layout with one PHY pin moved to the north edge,
# and on one whose first clock gate has its test enable tied low.
check-floorplan-bad: $(OUT)/placed.def
	$(FLOW) vars > /dev/null
	. $(FLOW_VARS) && PLACED_DEF=$< CHECK_CASE=$(ROOT)/tests/cases/pin_on_north_edge.tcl \
	  $(LAYOUT_SHELL) $(ROOT)/scripts/check_floorplan.tcl > $(OUT)/reports/check_floorplan_bad.log 2>&1; \
	  status=$$?; cat $(OUT)/reports/check_floorplan_bad.log; \
	  if [ $$status -eq 0 ]; then echo "check-floorplan-bad: the check passed a bad layout"; exit 1; fi; \
	  grep -q 'FAIL pins: .*phy_dec\[0\] on the north edge' $(OUT)/reports/check_floorplan_bad.log || \
	  { echo "check-floorplan-bad: the check failed for another reason"; exit 1; }
	. $(FLOW_VARS) && PLACED_DEF=$< CHECK_CASE=$(ROOT)/tests/cases/gate_without_test_enable.tcl \
	  $(LAYOUT_SHELL) $(ROOT)/scripts/check_floorplan.tcl > $(OUT)/reports/check_floorplan_gate_bad.log 2>&1; \
	  status=$$?; grep -E '^FAIL' $(OUT)/reports/check_floorplan_gate_bad.log; \
	  if [ $$status -eq 0 ]; then echo "check-floorplan-bad: the check passed a gate without its test enable"; exit 1; fi; \
	  grep -q 'FAIL gate_test_enable: 15 of 16 clock gates' $(OUT)/reports/check_floorplan_gate_bad.log || \
	  { echo "check-floorplan-bad: the gate case failed for another reason"; exit 1; }

# Sign-off's early checks of the constraints and taps, on the placed layout.
early: $(OUT)/placed.def
	signoff run signoff/$(LEVEL).toml --early $(BUILD_DIR)/$(LEVEL)/placed.def

# The placed netlist, scan chains and port buffers included, against the RTL.
equivalence: $(OUT)/placed.v
	$(FLOW) vars > /dev/null
	$(call run-equivalence,$(OUT)/equivalence,$(FLOW_VARS),$(OUT)/placed.v,$(OUT)/synth/stages)

$(OUT)/placed.v: $(OUT)/placed.def

FORCE:

# OWN CHECKS
# What the sign-off command does not measure: flat timing across the
# hierarchy, the SLVT share, scan shift through every chain,
# control outputs after reset and the IR maps. The inputs are the sign-off
# runs' own outputs. Each check has a -bad twin that must fail on its case
# in tests/cases.
CHECKS = $(ROOT)/$(BUILD_DIR)/checks
SIGNOFF_OUT = $(ROOT)/$(BUILD_DIR)/signoff
PART_NETLIST ?= $(SIGNOFF_OUT)/dfea_part/layout/final.v
TOP_NETLIST ?= $(SIGNOFF_OUT)/dfea_top/layout/final.v
PART_PARASITICS ?= $(SIGNOFF_OUT)/dfea_part/parasitics
TOP_PARASITICS ?= $(SIGNOFF_OUT)/dfea_top/parasitics
PART_IR ?= $(SIGNOFF_OUT)/dfea_part/ir
TOP_IR ?= $(SIGNOFF_OUT)/dfea_top/ir
CONSTRAINTS ?= $(ROOT)/constraints
CHECK_CORNERS = SS FF
CHECK_TIMEOUT_S = 3600

# Sign-off takes power and IR drop at the typical corner.
IR_SUPPLY_V = 0.70

RTL_FILES = $(ROOT)/rtl/dfea_pkg.sv $(filter-out %/dfea_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv)))
KIT_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/$(PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v)) \
  $(FLOW_HOME)/platforms/$(PLATFORM)/verilog/stdcell/empty.v
CELL_MODELS = $(CHECKS)/cells/models.f

corner_libs = $(if $(filter SS,$(1)),$$SLOW_LIB_FILES,$(if $(filter TT,$(1)),$$TYPICAL_LIB_FILES,$$FAST_LIB_FILES))
mode_of = $(word 1,$(subst _, ,$(1)))
corner_of = $(word 2,$(subst _, ,$(1)))

.PHONY: signoff own-checks own-checks-bad flat-timing flat-timing-bad \
  slvt-share slvt-share-bad scan-shift scan-shift-bad reset-x reset-x-bad ir-map ir-map-bad

# Both levels' layouts from the RTL.
.PHONY: layouts
layouts: final-part views-part final-top

# The layouts, every level's sign-off, then the
# project's own checks, all run to the end. The levels' runs stay on lines of
# their own, so that make -n prints them and does not start them.
signoff: layouts
	mkdir -p $(CHECKS)
	rm -f $(CHECKS)/levels.failed
	signoff run signoff/dfea_part.toml -j $(THREADS) || echo dfea_part >> $(CHECKS)/levels.failed
	signoff run signoff/dfea_top.toml -j $(THREADS) || echo dfea_top >> $(CHECKS)/levels.failed
	$(MAKE) -k --no-print-directory own-checks
	! test -f $(CHECKS)/levels.failed || { echo "sign-off failed at $$(cat $(CHECKS)/levels.failed)"; exit 1; }

own-checks: flat-timing slvt-share scan-shift reset-x ir-map ir-corners bist-netlist bist-abort idle-power clock-enables \
  code-steps spare-report tap-mutant-proof sweep-crossing reset-cut bank-derate eco-correlation

own-checks-bad: flat-timing-bad slvt-share-bad scan-shift-bad reset-x-bad ir-map-bad \
  ir-corners-bad bist-netlist-bad bist-abort-bad idle-power-bad idle-power-activity-bad idle-power-ingress-bad \
  clock-enables-bad code-steps-bad spare-report-bad tap-mutant-proof-bad sweep-crossing-bad reset-cut-bad \
  bank-derate-bad eco-correlation-bad

# $(1): the check with its inputs, $(2): log, $(3): the failure that it must report.
define expect-failure
	$(1) > $(2) 2>&1; status=$$?; tail -25 $(2); \
	  if [ $$status -eq 0 ]; then echo "$@: the check passed a bad input"; exit 1; fi; \
	  grep -q '$(3)' $(2) || { echo "$@: the check failed for another reason"; exit 1; }
endef

# FLAT TIMING
# Both netlists linked at the top, each partition's SPEF read under its
# instance path, one session for each mode and corner.
flat-timing: $(foreach mode,$(MODES),$(foreach corner,$(CHECK_CORNERS),$(CHECKS)/flat_timing/$(mode)_$(corner).rpt))

flat_timing_run = . $(FLOW_VARS) && FLAT_MODE=$(call mode_of,$(1)) FLAT_CORNER=$(call corner_of,$(1)) \
  FLAT_LIBS="$(call corner_libs,$(call corner_of,$(1)))" FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_PART_NETLIST=$(PART_NETLIST) \
  FLAT_TOP_SPEF=$(TOP_PARASITICS)/$(call corner_of,$(1)).spef FLAT_PART_SPEF=$(PART_PARASITICS)/$(call corner_of,$(1)).spef \
  FLAT_SDC=$(CONSTRAINTS)/dfea_top/$(call mode_of,$(1)).sdc FLAT_EXTRA_SDC=$(2) FLAT_REPORT=$(3) \
  timeout $(CHECK_TIMEOUT_S) $(LAYOUT_SHELL) $(ROOT)/scripts/flat_timing.tcl

$(CHECKS)/flat_timing/%.rpt: FORCE
	mkdir -p $(@D)
	rm -f $@
	$(FLOW) vars > /dev/null
	$(call flat_timing_run,$*,,$@) > $(@:.rpt=.log) 2>&1 || { tail -20 $(@:.rpt=.log); exit 1; }
	grep -q ': PASS$$' $@ || { echo "flat timing: no result in $@"; exit 1; }

# The check must fail when one partition's clock comes late, and when an
# mc_* input changes before the clock reaches the top's registers.
.PHONY: flat-timing-reference-bad

flat-timing-bad: flat-timing-reference-bad
	mkdir -p $(CHECKS)/bad
	$(FLOW) vars > /dev/null
	$(call expect-failure,$(call flat_timing_run,func_SS,$(ROOT)/tests/cases/late_partition_clock.sdc,$(CHECKS)/bad/flat_timing.rpt),$(CHECKS)/bad/flat_timing.log,FAIL skew: .* across the PHY port registers)

flat-timing-reference-bad:
	mkdir -p $(CHECKS)/bad
	$(FLOW) vars > /dev/null
	$(call expect-failure,$(call flat_timing_run,func_FF,$(ROOT)/tests/cases/early_request_step.sdc,$(CHECKS)/bad/flat_timing_reference.rpt),$(CHECKS)/bad/flat_timing_reference.log,FAIL hold: worst slack -[0-9.]* ps from mc_req_step\[2\] to u_mc_if.req_step_q\[2\])

# SLVT SHARE
slvt-share:
	mkdir -p $(CHECKS)
	tclsh $(ROOT)/scripts/slvt_share.tcl $(CHECKS)/slvt_share.rpt dfea_top $(TOP_NETLIST) $(PART_NETLIST)

# The check must fail on the partition with every RVT cell made SLVT.
slvt-share-bad:
	mkdir -p $(CHECKS)/bad
	sed -f $(ROOT)/tests/cases/slvt_swap.sed $(PART_NETLIST) > $(CHECKS)/bad/slvt_swap.v
	$(call expect-failure,tclsh $(ROOT)/scripts/slvt_share.tcl $(CHECKS)/bad/slvt_share.rpt dfea_part $(CHECKS)/bad/slvt_swap.v,$(CHECKS)/bad/slvt_share.log,FAIL dfea_part: SLVT share)

# NETLIST SIMULATION
# The kit models its RVT cells only. LVT and SLVT cells have the same logic,
# so they get renamed copies, outside the repository.
$(CELL_MODELS): $(KIT_MODELS)
	mkdir -p $(@D)
	rm -f $@.new
	for model in $(KIT_MODELS); do \
	  echo "-v $$model" >> $@.new; \
	  for flavor in L SL; do \
	    copy=$(@D)/$$(basename $$model .v)_$$flavor.v; \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$flavor'/g' $$model > $$copy; \
	    echo "-v $$copy" >> $@.new; \
	  done; \
	done
	mv $@.new $@

# $(1): level, $(2): netlists, $(3): folder. The chains are traced from the
# netlists first, and the testbench shifts through each of them.
define scan-shift
	mkdir -p $(3)
	for netlist in $(2); do test -f $$netlist || { echo "scan shift: no netlist $$netlist"; exit 1; }; done
	python3 $(ROOT)/scripts/scan_shift.py $(1) $(3)/scan_chains.svh $(2) | tee $(3)/chains.log
	{ echo "--timescale 1ns/1ps"; echo "-nospecify"; echo "+incdir+$(3)"; \
	  $(if $(filter dfea_top,$(1)),echo "+define+DFEA_TOP";) cat $(CELL_MODELS); \
	  echo $(ROOT)/rtl/dfea_pkg.sv; echo $(ROOT)/model/fakeram_256x64.sv; \
	  for netlist in $(2); do echo $$netlist; done; echo $(ROOT)/tb/scan_shift_tb.sv; } > $(3)/files.f
	$(call run-simulation,scan_shift_tb,$(3)/files.f,,$(3)/sim.log)
	tail -3 $(3)/sim.log
	grep -q 'SCAN SHIFT PASS' $(3)/sim.log || { echo "scan shift: no result in $(3)/sim.log"; exit 1; }
endef

scan-shift: scan-shift-part scan-shift-top

.PHONY: scan-shift-part scan-shift-top
scan-shift-part: $(CELL_MODELS)
	$(call scan-shift,dfea_part,$(PART_NETLIST),$(CHECKS)/scan/dfea_part)

scan-shift-top: $(CELL_MODELS)
	$(call scan-shift,dfea_top,$(TOP_NETLIST) $(PART_NETLIST),$(CHECKS)/scan/dfea_top)

# The shift must fail where one flop has lost its scan enable.
scan-shift-bad: $(CELL_MODELS)
	mkdir -p $(CHECKS)/bad
	sed -f $(ROOT)/tests/cases/scan_enable_cut.sed $(PART_NETLIST) > $(CHECKS)/bad/scan_enable_cut.v
	$(call expect-failure,$(MAKE) --no-print-directory scan-shift-part PART_NETLIST=$(CHECKS)/bad/scan_enable_cut.v \
	  CHECKS=$(CHECKS)/bad CELL_MODELS=$(CELL_MODELS),$(CHECKS)/bad/scan_shift.log,SCAN SHIFT FAIL)

# RESET
# Four-state runs from power-up, in which no control output may be unknown
# once its reset has acted: the RTL of both levels, then the final netlists.
# The bench's own complaints are shown after a failure, since other errors can
# fill the end of the log.
# $(1): name, $(2): defines, $(3): design files.
define reset-x
	mkdir -p $(CHECKS)/reset_x
	for design in $(3); do test -f $$design || { echo "reset: no file $$design"; exit 1; }; done
	{ echo "--timescale 1ns/1ps"; $(2) for design in $(3); do echo $$design; done; \
	  echo $(ROOT)/model/fakeram_256x64.sv; echo $(ROOT)/tb/reset_x_tb.sv; } > $(CHECKS)/reset_x/$(1).f
	( $(call run-simulation,reset_x_tb,$(CHECKS)/reset_x/$(1).f,,$(CHECKS)/reset_x/$(1).log) ) || \
	  { grep -m 10 ' ps: ' $(CHECKS)/reset_x/$(1).log; exit 1; }
	tail -1 $(CHECKS)/reset_x/$(1).log
	grep -q 'RESET X PASS' $(CHECKS)/reset_x/$(1).log || { echo "reset: no result in $(CHECKS)/reset_x/$(1).log"; exit 1; }
endef

reset-x: reset-x-top-rtl reset-x-part-rtl reset-x-part-netlist reset-x-top-netlist

.PHONY: reset-x-top-rtl reset-x-part-rtl reset-x-part-netlist reset-x-top-netlist
# The kit's cell models are libraries of the RTL runs too, for RTL that
# instantiates kit cells (clock gates).
reset-x-top-rtl: $(CELL_MODELS)
	$(call reset-x,top_rtl,echo "+define+DFEA_TOP"; cat $(CELL_MODELS);,$(RTL_FILES))

reset-x-part-rtl: $(CELL_MODELS)
	$(call reset-x,part_rtl,cat $(CELL_MODELS);,$(RTL_FILES))

reset-x-part-netlist: $(CELL_MODELS)
	$(call reset-x,part_netlist,echo "-nospecify"; cat $(CELL_MODELS);,$(ROOT)/rtl/dfea_pkg.sv $(PART_NETLIST))

reset-x-top-netlist: $(CELL_MODELS)
	$(call reset-x,top_netlist,echo "-nospecify"; echo "+define+DFEA_TOP"; cat $(CELL_MODELS);,$(ROOT)/rtl/dfea_pkg.sv $(TOP_NETLIST) $(PART_NETLIST))

# The run must fail on a TAP whose jtag_tdo misses trst_n. A case that no
# longer matches the RTL would leave the TAP as it is, so it is refused.
RESET_X_CASE = $(ROOT)/tests/cases/tdo_without_reset.sed
RESET_X_SOURCE = $(filter %/tap_ctrl.sv,$(RTL_FILES))

reset-x-bad:
	mkdir -p $(CHECKS)/bad
	sed -f $(RESET_X_CASE) $(RESET_X_SOURCE) > $(CHECKS)/bad/tap_ctrl.sv
	if cmp -s $(RESET_X_SOURCE) $(CHECKS)/bad/tap_ctrl.sv; then \
	  echo "reset-x-bad: $(notdir $(RESET_X_CASE)) changed nothing in tap_ctrl.sv"; exit 1; fi
	$(call expect-failure,$(MAKE) --no-print-directory reset-x-top-rtl CHECKS=$(CHECKS)/bad CELL_MODELS=$(CELL_MODELS) \
	  RTL_FILES="$(filter-out %/tap_ctrl.sv,$(RTL_FILES)) $(CHECKS)/bad/tap_ctrl.sv",$(CHECKS)/bad/reset_x.log,jtag_tdo x)

# IR MAPS
ir-map:
	python3 $(ROOT)/scripts/ir_map.py $(CHECKS)/ir $(IR_SUPPLY_V) dfea_part=$(PART_IR) dfea_top=$(TOP_IR)

# The check must fail on a partition drop of 3 mV, 0.54% at 1.25 times peak.
ir-map-bad:
	$(call expect-failure,python3 $(ROOT)/scripts/ir_map.py $(CHECKS)/bad/ir $(IR_SUPPLY_V) \
	  dfea_part=$(ROOT)/tests/cases/ir_over_limit dfea_top=$(ROOT)/tests/cases/ir_over_limit,$(CHECKS)/bad/ir_map.log,FAIL dfea_part VDD)

# HAND-OFF, BIST AND POWER
# The views for chip integration, the BIST runs on the final netlists, the
# power and IR figures and the pictures have make files of their own.
include $(sort $(wildcard $(ROOT)/mk/*.mk))
