# HAND-OFF
# The views of each level for chip integration, in build/handoff/LEVEL/, from
# the level's final layout: the merged GDS, the abstract, Liberty at the slow,
# fast and typical corners, the final netlist with and without supply pins,
# the SPEF, the SDC of each mode and a manifest, which a check then reads.
#
# HANDOFF_RELEASE names the release that the manifest states; the layouts are
# those in build/LEVEL. Earlier releases are handed off from their own
# commits (make release-1.0, make release-1.1, make release-1.2).
#
# The partition's LEF and Liberty are those of its views target. The top's
# are written here, each corner in a session of its own with that corner's
# libraries and the matching partition view alone, on the hand-off SPEF,
# which OpenROAD's extractor makes once per level as in the ECO and
# sign-off: the kit has one set of extraction rules.
#
# HANDOFF_UPSTREAM=make (the default) first runs make layouts, which redoes
# whatever its stamps ask for.
# HANDOFF_UPSTREAM=as-built takes the layouts and the partition's views as
# they stand. Either way they are checked first: the copies in final/ must
# equal the flow's results and the partition's views must be those of its
# final layout, func.sdc and write_views.tcl (stamp views.sha).
#
# The manifest names the sign-off run that passed the layout, by default the
# level's release run. It is refused unless that run's report.json is a
# SIGNOFF PASS of a --release run whose judged GDS, DEF and views are those
# of the release handed off, with the sha256 of the files handed off.
HANDOFF = $(ROOT)/$(BUILD_DIR)/handoff
HANDOFF_RELEASE ?= 1.3.3
HANDOFF_UPSTREAM ?= make
HANDOFF_COMMAND = make handoff THREADS=$(THREADS) HANDOFF_RELEASE=$(HANDOFF_RELEASE) HANDOFF_UPSTREAM=$(HANDOFF_UPSTREAM)

# RELEASES
ifeq ($(HANDOFF_RELEASE),1.3.3)
HANDOFF_LAYOUTS = $(ROOT)/$(BUILD_DIR)
HANDOFF_UPSTREAM_TARGET = layouts
HANDOFF_FINAL_TARGET = final
HANDOFF_VIEWS_TARGET = views
else
$(error HANDOFF_RELEASE is 1.3.3, not $(HANDOFF_RELEASE); earlier releases are handed off from their own commits)
endif

# $(1): level.
handoff_db = $(HANDOFF_LAYOUTS)/$(1)/flow/results/$(PLATFORM)/$(1)/base/6_final.odb
handoff_files = $(1).gds $(1).lef $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib) $(1).v $(1).pg.v \
  $(1).spef $(addsuffix .sdc,$(MODES)) $(1)_views.sdc

.PHONY: handoff handoff-upstream handoff-level handoff-inputs handoff-bad

handoff: handoff-upstream
	$(MAKE) --no-print-directory LEVEL=dfea_part handoff-level
	$(MAKE) --no-print-directory LEVEL=dfea_top handoff-level

handoff-upstream:
ifeq ($(HANDOFF_UPSTREAM),make)
	$(MAKE) --no-print-directory $(HANDOFF_UPSTREAM_TARGET)
else ifneq ($(HANDOFF_UPSTREAM),as-built)
	@echo "handoff: HANDOFF_UPSTREAM is make or as-built, not $(HANDOFF_UPSTREAM)"; exit 1
endif

# ONE LEVEL
# Run with LEVEL set. The hand-off files depend on a content stamp of their
# inputs (this file and the manifest script among them), not on the flow's
# targets, so that this part never starts a flow
# stage.
HANDOFF_OUT = $(HANDOFF)/$(LEVEL)
HANDOFF_WORK = $(HANDOFF)/work/$(LEVEL)
HANDOFF_LOGS = $(HANDOFF_WORK)/logs/$(PLATFORM)/$(LEVEL)/base
HANDOFF_STAMP = $(HANDOFF)/stamps/$(LEVEL).sha
HANDOFF_LAYOUT = $(HANDOFF_LAYOUTS)/$(LEVEL)
HANDOFF_RESULTS = $(HANDOFF_LAYOUT)/flow/results/$(PLATFORM)/$(LEVEL)/base
HANDOFF_DB = $(call handoff_db,$(LEVEL))
HANDOFF_FILES = $(call handoff_files,$(LEVEL))
HANDOFF_REPORT_DIR ?= $(SIGNOFF_OUT)/$(LEVEL).release
PART_VIEWS_DIR = $(HANDOFF_LAYOUTS)/dfea_part/views
PART_VIEW_FILES = $(addprefix $(PART_VIEWS_DIR)/dfea_part,.lef .sdc $(foreach corner,$(VIEW_CORNERS),_$(corner).lib))
HANDOFF_PART_LEF = $(HANDOFF_LAYOUTS)/dfea_top/views/dfea_part.lef

# The flow's run target, as in the Makefile, with its logs under the hand-off's
# work folder. The top's config defaults to the 1.0 partition views, so the
# release's views are named here.
HANDOFF_FLOW = $(FLOW) WORK_HOME=$(HANDOFF_WORK) \
  $(if $(filter dfea_top,$(LEVEL)),PART_VIEWS=$(PART_VIEWS_DIR) PART_LEF=$(HANDOFF_PART_LEF))

HANDOFF_INPUTS = $(HANDOFF_DB) $(HANDOFF_LAYOUT)/final/$(LEVEL).def $(HANDOFF_LAYOUT)/final/$(LEVEL).gds $(MODE_SDCS) \
  $(EXTRACTION_SCRIPT) $(ROOT)/scripts/write_netlists.tcl $(ROOT)/mk/handoff.mk $(ROOT)/scripts/handoff.py \
  $(if $(filter dfea_part,$(LEVEL)),$(PART_VIEW_FILES), \
    $(filter %.lib,$(PART_VIEW_FILES)) $(HANDOFF_PART_LEF) $(ROOT)/scripts/view_sdc.awk $(ROOT)/scripts/write_views.tcl)

handoff-level: $(HANDOFF_OUT)/MANIFEST.txt
	python3 $(ROOT)/scripts/handoff.py check $(HANDOFF_OUT) $(LEVEL) $(HANDOFF_RELEASE) $(HANDOFF_FILES)

# The release's layout as the flow left it, and for the partition its current
# views.
handoff-inputs:
	for file in $(HANDOFF_INPUTS); do test -s $$file || \
	  { echo "handoff: no $$file of release $(HANDOFF_RELEASE); make LEVEL=$(LEVEL) $(HANDOFF_FINAL_TARGET) first"; exit 1; }; done
	cmp $(HANDOFF_LAYOUT)/final/$(LEVEL).def $(HANDOFF_RESULTS)/6_final.def
	cmp $(HANDOFF_LAYOUT)/final/$(LEVEL).gds $(HANDOFF_RESULTS)/6_final.gds
	$(if $(filter dfea_part,$(LEVEL)),sha256sum $(HANDOFF_LAYOUT)/stamps/final.sha $(FLOW_SDC) $(ROOT)/scripts/write_views.tcl | \
	  cmp -s - $(HANDOFF_LAYOUT)/stamps/views.sha || \
	  { echo "handoff: the partition's views are not those of its $(HANDOFF_RELEASE) layout; make LEVEL=dfea_part $(HANDOFF_VIEWS_TARGET)"; exit 1; })
	$(if $(filter dfea_part,$(LEVEL)),for view in $(PART_VIEW_FILES); do test $$view -nt $(HANDOFF_DB) || \
	  { echo "handoff: $$view is older than $(HANDOFF_DB); make LEVEL=dfea_part $(HANDOFF_VIEWS_TARGET)"; exit 1; }; done)

$(HANDOFF_STAMP): handoff-inputs FORCE
	$(call stamp,$(HANDOFF_INPUTS))

# Copies.
$(HANDOFF_OUT)/$(LEVEL).gds: $(HANDOFF_STAMP)
	mkdir -p $(@D)
	cp $(HANDOFF_LAYOUT)/final/$(LEVEL).gds $@

$(addprefix $(HANDOFF_OUT)/,$(addsuffix .sdc,$(MODES))): $(HANDOFF_OUT)/%.sdc: $(HANDOFF_STAMP)
	mkdir -p $(@D)
	cp $(ROOT)/constraints/$(LEVEL)/$*.sdc $@

# NETLISTS
$(HANDOFF_OUT)/$(LEVEL).v: $(HANDOFF_STAMP)
	mkdir -p $(@D)
	rm -f $@ $(HANDOFF_OUT)/$(LEVEL).pg.v
	$(HANDOFF_FLOW) run RUN_SCRIPT=$(ROOT)/scripts/write_netlists.tcl RUN_LOG_NAME_STEM=netlists \
	  FINAL_DB=$(HANDOFF_DB) NETLIST=$@ NETLIST_PG=$(HANDOFF_OUT)/$(LEVEL).pg.v > /dev/null || \
	  { tail -20 $(HANDOFF_LOGS)/netlists.log; exit 1; }
	test -s $@

$(HANDOFF_OUT)/$(LEVEL).pg.v: $(HANDOFF_OUT)/$(LEVEL).v
	test -s $@

# PARASITICS
# One extraction of the final DEF, with the platform's via resistances, for
# every corner.
$(HANDOFF_OUT)/$(LEVEL).spef: $(HANDOFF_STAMP)
	mkdir -p $(@D)
	rm -f $@
	$(HANDOFF_FLOW) run RUN_SCRIPT=$(EXTRACTION_SCRIPT) RUN_LOG_NAME_STEM=extract OPENROAD_EXE=$(EXTRACTION_EXE) \
	  EXTRACT_DEF=$(HANDOFF_LAYOUT)/final/$(LEVEL).def EXTRACT_SPEF=$@ > /dev/null || { tail -20 $(HANDOFF_LOGS)/extract.log; exit 1; }
	test -s $@

ifeq ($(LEVEL),dfea_part)
# VIEWS OF THE PARTITION
# Those of the release's views target.
$(HANDOFF_OUT)/dfea_part.lef $(HANDOFF_OUT)/dfea_part_views.sdc: $(HANDOFF_OUT)/dfea_part%: $(HANDOFF_STAMP)
	mkdir -p $(@D)
	cp $(PART_VIEWS_DIR)/dfea_part$(subst _views,,$*) $@

$(HANDOFF_OUT)/dfea_part_%.lib: $(HANDOFF_STAMP)
	mkdir -p $(@D)
	cp $(PART_VIEWS_DIR)/dfea_part_$*.lib $@
else
# VIEWS OF THE TOP
# As the views target writes the partition's, with the matching partition
# view in each session (the level's LIB_FILES of that corner), on the hand-off
# SPEF. The constraints are the top's committed func.sdc, which sign-off
# reads, not those of the routed base that the functional ECO starts from.
# It continues its set_driving_cell commands over two lines, which
# view_sdc.awk leaves out whole.
$(HANDOFF_OUT)/$(LEVEL)_views.sdc: $(HANDOFF_STAMP)
	mkdir -p $(@D)
	awk -f $(ROOT)/scripts/view_sdc.awk $(ROOT)/constraints/$(LEVEL)/func.sdc > $@.new
	if grep -n -e set_driving_cell -e 'case_analysis.*scan_en' -e '^[[:space:]]*\[' $@.new; then echo "$@ still holds the lines above"; exit 1; fi
	mv $@.new $@

$(HANDOFF_OUT)/$(LEVEL)_%.lib: $(HANDOFF_OUT)/$(LEVEL)_views.sdc $(HANDOFF_OUT)/$(LEVEL).spef
	rm -f $@
	$(HANDOFF_FLOW) run RUN_SCRIPT=$(ROOT)/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$* \
	  VIEW_CORNER=$* VIEW_SDC=$< VIEW_LIB=$@ FINAL_DB=$(HANDOFF_DB) FINAL_SPEF=$(HANDOFF_OUT)/$(LEVEL).spef \
	  $(if $(filter slow,$*),VIEW_LEF=$(HANDOFF_OUT)/$(LEVEL).lef) > /dev/null || { tail -20 $(HANDOFF_LOGS)/views_$*.log; exit 1; }
	test -s $@

$(HANDOFF_OUT)/$(LEVEL).lef: $(HANDOFF_OUT)/$(LEVEL)_slow.lib
	test -s $@
endif

# MANIFEST
# Written every time, since the sign-off report it names can change without
# a hand-off file changing.
$(HANDOFF_OUT)/MANIFEST.txt: $(addprefix $(HANDOFF_OUT)/,$(HANDOFF_FILES)) $(ROOT)/scripts/handoff.py FORCE
	python3 $(ROOT)/scripts/handoff.py manifest $(HANDOFF_OUT) $(LEVEL) $(HANDOFF_RELEASE) $(ROOT) $(HANDOFF_DB) \
	  "$(HANDOFF_COMMAND)" $(HANDOFF_UPSTREAM) $(HANDOFF_REPORT_DIR) $(HANDOFF_FILES)

# The check must fail on a hand-off of the top without its fast Liberty view,
# and the manifest must be refused on a copy of the top's release report
# whose verdict is FAIL.
.PHONY: handoff-report-bad
HANDOFF_BAD_REPORT = $(SIGNOFF_OUT)/dfea_top.release/report.json

handoff-bad: handoff-report-bad
	rm -rf $(HANDOFF)/bad/dfea_top
	mkdir -p $(HANDOFF)/bad/dfea_top
	for file in $(HANDOFF)/dfea_top/*; do ln -s $$file $(HANDOFF)/bad/dfea_top/; done
	rm $(HANDOFF)/bad/dfea_top/dfea_top_fast.lib
	$(call expect-failure,python3 $(ROOT)/scripts/handoff.py check $(HANDOFF)/bad/dfea_top dfea_top $(HANDOFF_RELEASE) \
	  $(call handoff_files,dfea_top),$(HANDOFF)/bad/check.log,FAIL handoff dfea_top: dfea_top_fast.lib missing)

handoff-report-bad:
	test -s $(HANDOFF_BAD_REPORT) || { echo "$@: no report $(HANDOFF_BAD_REPORT) to copy"; exit 1; }
	rm -rf $(HANDOFF)/bad/report
	mkdir -p $(HANDOFF)/bad/report/run $(HANDOFF)/bad/report/dfea_top
	sed 's/^ "verdict": "PASS",$$/ "verdict": "FAIL",/' $(HANDOFF_BAD_REPORT) > $(HANDOFF)/bad/report/run/report.json
	grep -q '^ "verdict": "FAIL",$$' $(HANDOFF)/bad/report/run/report.json || { echo "$@: no verdict changed"; exit 1; }
	for file in $(HANDOFF)/dfea_top/*; do ln -s $$file $(HANDOFF)/bad/report/dfea_top/; done
	rm -f $(HANDOFF)/bad/report/dfea_top/MANIFEST.txt
	$(call expect-failure,python3 $(ROOT)/scripts/handoff.py manifest $(HANDOFF)/bad/report/dfea_top dfea_top \
	  $(HANDOFF_RELEASE) $(ROOT) $(call handoff_db,dfea_top) "$@" as-built \
	  $(HANDOFF)/bad/report/run $(call handoff_files,dfea_top),$(HANDOFF)/bad/report.log,FAIL handoff dfea_top: refused.* has verdict SIGNOFF FAIL)
	test ! -e $(HANDOFF)/bad/report/dfea_top/MANIFEST.txt || { echo "$@: a manifest was written"; exit 1; }
