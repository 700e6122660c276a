# RELEASE 1.1 SOURCES
# The RTL and bench of release 1.1 are those of 1.0 with the patches in eco/
# applied, in a copy under build/eco/source. The files of 1.0 stay as they
# are, so that make still rebuilds the 1.0 layouts from them.
ECO = $(ROOT)/$(BUILD_DIR)/eco
ECO_SOURCE = $(ECO)/source
ECO_PATCHES = $(sort $(wildcard $(ROOT)/eco/*.patch))
ECO_ORIGINALS = $(sort $(wildcard $(ROOT)/rtl/*.sv $(ROOT)/tb/*.sv $(ROOT)/model/*.sv $(ROOT)/model/*.c))

.PHONY: eco-source

eco-source: $(ECO)/stamps/source.sha

$(ECO)/stamps/source.sha: FORCE
	$(call stamp,$(ECO_ORIGINALS) $(ECO_PATCHES))
	@if ! cmp -s $@ $(ECO_SOURCE)/source.sha; then \
	  rm -rf $(ECO_SOURCE).new && mkdir -p $(ECO_SOURCE).new && \
	  cp -r $(ROOT)/rtl $(ROOT)/tb $(ROOT)/model $(ECO_SOURCE).new/ && \
	  for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE).new < $$patch || exit 1; done && \
	  cp $@ $(ECO_SOURCE).new/source.sha && \
	  rm -rf $(ECO_SOURCE) && mv $(ECO_SOURCE).new $(ECO_SOURCE) && echo "eco-source: $(notdir $(ECO_PATCHES)) applied"; \
	fi

# RELEASE 1.1 LAYOUTS
# Each level's 1.1 layout is an ECO on its routed 1.0 database: the new RTL
# is synthesized as 1.0 was, the registers whose next state changed get the
# new netlist's cones, and only the new cells are placed and only the nets
# whose pins changed are routed again. The partition goes first, since the
# top's ECO reads its new views.
ECO_OUT = $(ECO)/$(LEVEL)
ECO_STAMPS = $(ECO_OUT)/stamps
ECO_FLOW_WORK = $(ECO_OUT)/flow
ECO_FLOW = $(FLOW) WORK_HOME=$(ECO_FLOW_WORK) $(if $(filter dfea_top,$(LEVEL)),PART_VIEWS=$(ECO)/dfea_part/views PART_LEF=$(ECO)/dfea_top/views/dfea_part.lef)
ECO_VARS = $(ECO_FLOW_WORK)/objects/$(PLATFORM)/$(LEVEL)/base/vars.sh
ECO_SYNTH = $(ECO_OUT)/synth/$(LEVEL).v
ECO_PART_LIBS = $(foreach corner,$(VIEW_CORNERS),$(ECO)/dfea_part/views/dfea_part_$(corner).lib)

.PHONY: eco-synth

eco-synth: $(ECO_SYNTH)

# SYNTHESIS
# The flow's variables are written as for 1.0, and the RTL files are then
# taken from the patched copy.
# The patched RTL alone counts, so that a bench patch starts no synthesis.
ECO_RTL = $(patsubst $(ROOT)/rtl/%,$(ECO_SOURCE)/rtl/%,$(sort $(wildcard $(ROOT)/rtl/*.sv)))

$(ECO_STAMPS)/synth.sha: FORCE
	$(call stamp,$(ECO_RTL) $(FLOW_SDC) $(FLOW_CONFIG) $(ROOT)/tools/synth.tcl $(ROOT)/tools/tools.mk \
	  $(if $(filter dfea_top,$(LEVEL)),$(ECO_PART_LIBS)))

$(ECO_STAMPS)/synth.sha: $(ECO)/stamps/source.sha

ifeq ($(LEVEL),dfea_top)
$(ECO_STAMPS)/synth.sha: $(ECO)/dfea_top/views/dfea_part.lef
endif

$(ECO_SYNTH): $(ECO_STAMPS)/synth.sha
	rm -f $@
	$(ECO_FLOW) vars > /dev/null
	sed -i '/^export VERILOG_FILES=/s#$(ROOT)/rtl/#$(ECO_SOURCE)/rtl/#g' $(ECO_VARS)
	grep -q '^export VERILOG_FILES=.*$(ECO_SOURCE)/rtl/' $(ECO_VARS) || { echo "eco: VERILOG_FILES not redirected in $(ECO_VARS)"; exit 1; }
	$(call run-synthesis,$(ECO_OUT)/synth,$(ECO_VARS))
	$(call synthesis-summary,$(ECO_OUT)/synth)

# PATCH
# The registers and pins whose next-state function changed, and the new
# netlist's cones behind them, as commands on the layout's cells and nets.
ECO_RESULTS = $(ECO_FLOW_WORK)/results/$(PLATFORM)/$(LEVEL)/base
ECO_LOGS = $(ECO_FLOW_WORK)/logs/$(PLATFORM)/$(LEVEL)/base
ECO_PATCH = $(ECO_OUT)/patch.tcl

.PHONY: eco-patch eco-route eco-final eco-views eco-image

eco-patch: $(ECO_PATCH)

$(ECO_STAMPS)/patch.sha: FORCE
	$(call stamp,$(SYNTH_NETLIST) $(ECO_SYNTH) $(FLOW_RESULTS)/6_final.v $(ROOT)/scripts/eco_patch.py $(ROOT)/mk/eco.mk)

$(ECO_STAMPS)/patch.sha: $(ECO_SYNTH) $(FLOW_RESULTS)/6_final.odb

# The units whose RTL the patch changes, where a cone that reads other inputs
# counts as changed even if no random pattern shows it.
ECO_SCOPES = $(if $(filter dfea_top,$(LEVEL)),u_bist_ctrl. u_tap_ctrl.,u_bist.)

$(ECO_PATCH): $(ECO_STAMPS)/patch.sha
	rm -f $@
	$(FLOW) vars > /dev/null
	. $(FLOW_VARS) && ECO_SCOPES="$(ECO_SCOPES)" python3 $(ROOT)/scripts/eco_patch.py $(SYNTH_NETLIST) $(ECO_SYNTH) $(FLOW_RESULTS)/6_final.v \
	  $(LEVEL) $@ $(ECO_OUT)/patch.rpt $$SLOW_LIB_FILES

# LAYOUT
# The patch and the spare cells on the routed 1.0 database, before fill.
# SPARE_PITCH_UM is the grid of spare groups, and a grid point gets a group
# where a logic cell lies within SPARE_REACH_UM of it in x and y.
SPARE_PITCH_UM = $(if $(filter dfea_top,$(LEVEL)),50,36)
SPARE_REACH_UM = $(if $(filter dfea_top,$(LEVEL)),25,36)
ECO_PADDING = $(if $(filter dfea_top,$(LEVEL)),3,0)
ECO_GLOBAL_PLACEMENT = $(if $(filter dfea_top,$(LEVEL)),1,0)
ECO_ANCHORS = $(if $(filter dfea_top,$(LEVEL)),u_bist_ctrl.fail*=u_bist_ctrl.done*)

eco-route: $(ECO_RESULTS)/5_2_route.odb

$(ECO_STAMPS)/route.sha: FORCE
	$(call stamp,$(ECO_PATCH) $(FLOW_RESULTS)/5_2_route.odb $(ROOT)/scripts/eco_layout.tcl $(ROOT)/scripts/eco_repair.tcl)

$(ECO_STAMPS)/route.sha: $(ECO_PATCH)

$(ECO_RESULTS)/5_2_route.odb: $(ECO_STAMPS)/route.sha
	rm -f $@
	mkdir -p $(ECO_RESULTS) $(ECO_OUT)/reports
	cp $(FLOW_RESULTS)/*.sdc $(ECO_RESULTS)/
	$(ECO_FLOW) run RUN_SCRIPT=$(ROOT)/scripts/eco_layout.tcl RUN_LOG_NAME_STEM=5_2_eco \
	  ECO_START_DB=$(FLOW_RESULTS)/5_2_route.odb ECO_DB=$@.new ECO_PATCH=$(ECO_PATCH) \
	  ECO_REPORT=$(ECO_OUT)/reports/eco.rpt ECO_DRC_REPORT=$(ECO_OUT)/reports/eco_drc.rpt \
	  SPARE_PITCH_UM=$(SPARE_PITCH_UM) SPARE_REACH_UM=$(SPARE_REACH_UM) ECO_PADDING=$(ECO_PADDING) \
	  ECO_START_CELLS=$(ECO_OUT)/start_cells.txt ECO_GLOBAL_PLACEMENT=$(ECO_GLOBAL_PLACEMENT) \
	  ECO_ANCHORS="$(ECO_ANCHORS)" > /dev/null
	grep -E '^eco:' $(ECO_LOGS)/5_2_eco.log | grep -v clocked | tail -8
	grep -q 'eco: detailed route call [0-9] leaves 0 violations' $(ECO_LOGS)/5_2_eco.log || { echo "eco: the router left violations"; exit 1; }
	$(foreach round,$(ECO_REPAIR_ROUNDS),$(call eco-repair-round,$(round),$(word $(round),$(ECO_REPAIR_MODES))))
	mv $@.new $@

# REPAIR
# The top's patch needs sizes and buffers on its own paths: the 40 fail
# registers' enable spans the strip, and the TDI end of BIST_STATUS needs
# hold delay in mode shift. Each round repairs one mode in a session of its
# own, on extracted wires, with every 1.0 cell held, as the 1.0 top's ECO
# rounds did. The last three rounds also release the 1.0 nets that the ECO's
# wires slowed, since each round's route can move a few more.
ECO_REPAIR_MODES = $(if $(filter dfea_top,$(LEVEL)),func shift func func func)
ECO_FREE_MARGIN = 35
ECO_SLEW_LIMIT = 288
ECO_REPAIR_ROUNDS = $(shell seq 1 $(words $(ECO_REPAIR_MODES)))

# $(1): round, $(2): mode.
define eco-repair-round
$(ECO_FLOW) run RUN_SCRIPT=$(ROOT)/scripts/eco_repair.tcl RUN_LOG_NAME_STEM=5_2_eco_repair_$(1)_$(2) STAGE_DB=$@.new \
	  ECO_START_CELLS=$(ECO_OUT)/start_cells.txt ECO_MODE=$(2) ECO_SDC=$(ROOT)/constraints/$(LEVEL)/$(2).sdc \
	  ECO_SPEF=$(ECO_OUT)/reports/repair_$(1)_$(2).spef ECO_DRC_REPORT=$(ECO_OUT)/reports/repair_$(1)_$(2)_drc.rpt \
	  EXTRACTION_EXE=$(EXTRACTION_EXE) EXTRACTION_SCRIPT=$(EXTRACTION_SCRIPT) ECO_PADDING=$(ECO_PADDING) \
	  ECO_REPAIR_DESIGN=$(if $(filter func,$(2)),1,0) ECO_FREE_FAILING=$(if $(filter-out 1 2,$(1)),1,0) \
	  ECO_FREE_MARGIN=$(ECO_FREE_MARGIN) ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT) > /dev/null
	grep -E '^eco: (repair in|detailed)' $(ECO_LOGS)/5_2_eco_repair_$(1)_$(2).log | tail -2
	grep -q 'eco: detailed route call [0-9] leaves 0 violations' $(ECO_LOGS)/5_2_eco_repair_$(1)_$(2).log

endef

# FINAL LAYOUT
# Fill, the final database, extraction and GDS by the flow's own steps.
eco-final: $(ECO_OUT)/final/$(LEVEL).def $(ECO_OUT)/final/$(LEVEL).gds

$(ECO_STAMPS)/final.sha: FORCE
	$(call stamp,$(ECO_STAMPS)/route.sha $(if $(filter dfea_top,$(LEVEL)),$(ECO)/dfea_part/final/dfea_part.gds))

$(ECO_STAMPS)/final.sha: $(ECO_RESULTS)/5_2_route.odb

$(ECO_RESULTS)/6_final.odb: $(ECO_STAMPS)/final.sha
	rm -f $@
	$(ECO_FLOW) $(if $(filter dfea_top,$(LEVEL)),ADDITIONAL_GDS=$(ECO)/dfea_part/final/dfea_part.gds) \
	  do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

$(ECO_OUT)/final/$(LEVEL).def: $(ECO_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(ECO_RESULTS)/6_final.def $@

$(ECO_OUT)/final/$(LEVEL).gds: $(ECO_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(ECO_RESULTS)/6_final.gds $@

$(ECO_OUT)/final/$(LEVEL).png: $(ECO_OUT)/final/$(LEVEL).gds
	$(PYTHON_EXE) $(ROOT)/scripts/layout_image.py $< $@ $(IMAGE_ARGS)

eco-image: $(ECO_OUT)/final/$(LEVEL).png

# VIEWS
# The partition's abstract and Liberty views of its 1.1 layout, as for 1.0,
# and the top's notched copy of the abstract.
eco-views: $(ECO_OUT)/views/$(LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(ECO_OUT)/views/$(LEVEL)_$(corner).lib)

$(ECO_STAMPS)/views.sha: FORCE
	$(call stamp,$(ECO_STAMPS)/final.sha $(FLOW_SDC) $(ROOT)/scripts/write_views.tcl)

$(ECO_STAMPS)/views.sha: $(ECO_RESULTS)/6_final.odb

$(ECO_OUT)/views/$(LEVEL).sdc: $(ECO_STAMPS)/views.sha
	mkdir -p $(@D)
	sed -e '/^set_driving_cell/d' -e '/^set_case_analysis .*scan_en/d' $(FLOW_SDC) > $@

$(ECO_OUT)/views/$(LEVEL)_%.lib: $(ECO_OUT)/views/$(LEVEL).sdc
	rm -f $@
	$(ECO_FLOW) run RUN_SCRIPT=$(ROOT)/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$* \
	  VIEW_CORNER=$* VIEW_SDC=$< VIEW_LIB=$@ FINAL_DB=$(ECO_RESULTS)/6_final.odb \
	  FINAL_SPEF=$(ECO_RESULTS)/6_final.spef $(if $(filter slow,$*),VIEW_LEF=$(ECO_OUT)/views/$(LEVEL).lef) > /dev/null
	test -s $@

$(ECO_OUT)/views/$(LEVEL).lef: $(ECO_OUT)/views/$(LEVEL)_slow.lib
	test -s $@

$(ECO)/dfea_top/views/dfea_part.lef: $(ECO)/dfea_part/views/dfea_part.lef $(ROOT)/scripts/part_pin_access.py
	mkdir -p $(@D)
	python3 $(ROOT)/scripts/part_pin_access.py $< $@

# BOTH LEVELS
# layouts-1.0 rebuilds release 1.0 from its own sources; eco-layouts builds
# release 1.1 on it.
.PHONY: layouts-1.0 eco-layouts

layouts-1.0:
	$(MAKE) --no-print-directory LEVEL=dfea_part final views
	$(MAKE) --no-print-directory LEVEL=dfea_top final

eco-layouts: layouts-1.0
	$(MAKE) --no-print-directory LEVEL=dfea_part eco-final eco-views
	$(MAKE) --no-print-directory LEVEL=dfea_top eco-final

# SPARE TRIAL
# One NAND2 of the partition's patch rebuilt from the nearest spare NAND2, by
# wiring alone, on the 1.1 layout; sign-off's frozen check then compares the
# result with the 1.1 layout, keeping its base layers. The result is recorded
# whether it passes or fails.
SPARE_TRIAL = $(ECO)/spare_trial
SPARE_TRIAL_MASTER = NAND2x1_ASAP7_75t_R

.PHONY: spare-trial

spare-trial:
	mkdir -p $(SPARE_TRIAL)
	$(MAKE) --no-print-directory LEVEL=dfea_part spare-trial-layout
	signoff run eco/signoff/spare_trial/dfea_part.toml --only frozen -v --out $(BUILD_DIR)/signoff/spare_trial \
	  2>&1 | tee $(SPARE_TRIAL)/frozen.log

.PHONY: spare-trial-layout
spare-trial-layout:
	rm -f $(SPARE_TRIAL)/dfea_part.def
	$(ECO_FLOW) run RUN_SCRIPT=$(ROOT)/scripts/spare_trial.tcl RUN_LOG_NAME_STEM=spare_trial \
	  TRIAL_START_DB=$(ECO_RESULTS)/6_final.odb TRIAL_MASTER=$(SPARE_TRIAL_MASTER) TRIAL_DEF=$(SPARE_TRIAL)/dfea_part.def \
	  TRIAL_DRC_REPORT=$(SPARE_TRIAL)/drc.rpt > /dev/null
	grep -E '^trial:|Number of violations' $(ECO_LOGS)/spare_trial.log | tail -6
	grep -q 'Number of violations = 0' $(ECO_LOGS)/spare_trial.log || { echo "spare trial: the router left violations"; exit 1; }

# CHANGE LIST
# Every cell that the ECO added, removed or resized at each level, from the
# ECO stage's report and the repair rounds' logs, for the run record.
ECO_CHANGES = $(ECO)/changes.txt

.PHONY: eco-changes

eco-changes:
	rm -f $(ECO_CHANGES).new
	for level in dfea_part dfea_top; do \
	  report=$(ECO)/$$level/reports/eco.rpt; logs=$(ECO)/$$level/flow/logs/$(PLATFORM)/$$level/base; \
	  test -s $$report || { echo "eco-changes: no $$report"; exit 1; }; \
	  echo "# $$level" >> $(ECO_CHANGES).new; \
	  grep -E '^(cells_|nets_|spare_)' $$report >> $(ECO_CHANGES).new; \
	  awk '$$1 == "added" { print "patch added", $$2, $$3 } $$1 == "removed" { print "patch removed", $$2, $$3 }' $$report >> $(ECO_CHANGES).new; \
	  for log in $$(ls $$logs/5_2_eco_repair_*.log 2>/dev/null); do \
	    round=$$(basename $$log .log | sed 's/^5_2_eco_repair_//'); \
	    grep -q '^eco: repair in ' $$log || { echo "eco-changes: no summary in $$log"; exit 1; }; \
	    sed -n "s/^eco: repair added \([^ ]*\) (\(.*\))$$/repair $$round added \1 \2/p; s/^eco: repair resized \([^ ]*\) from \([^ ]*\) to \([^ ]*\)$$/repair $$round resized \1 \2 \3/p" $$log >> $(ECO_CHANGES).new; \
	  done; \
	done
	mv $(ECO_CHANGES).new $(ECO_CHANGES)
	grep -c '^patch added' $(ECO_CHANGES); grep -c '^repair' $(ECO_CHANGES) || true
