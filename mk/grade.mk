# SPEED GRADE BASELINE
# The layouts of release 1.2, timed with the constraints of this tree (the
# 1,100 MHz grade) at SS and FF in every mode: each level alone and the
# engine flat. Each run lists its failing endpoints, which
# scripts/endpoint_classes.py sorts into the classes of the plan's section
# Speed grade 1,100 MHz. The inputs are the sign-off outputs and partition
# views of make release-1.2.
.PHONY: grade-baseline

GRADE_OUT ?= $(CHECKS)/grade_baseline
GRADE_BUILD ?= $(RELEASES_DIR)/1.2/build
GRADE_SIGNOFF = $(GRADE_BUILD)/signoff
GRADE_RUNS = $(foreach level,dfea_part dfea_top flat,$(foreach mode,$(MODES),$(foreach corner,$(CHECK_CORNERS),$(level)-$(mode)_$(corner))))

grade-baseline: $(foreach run,$(GRADE_RUNS),$(GRADE_OUT)/$(run).tsv)
	python3 $(ROOT)/scripts/endpoint_classes.py $(GRADE_OUT) $(GRADE_RUNS) | tee $(GRADE_OUT)/classes.txt

grade_corner_of = $(call corner_of,$(lastword $(subst -, ,$(1))))
grade_mode_of = $(call mode_of,$(lastword $(subst -, ,$(1))))
grade_view_corner = $(if $(filter SS,$(1)),slow,fast)

$(GRADE_OUT)/dfea_part-%.tsv: FORCE
	mkdir -p $(@D)
	$(FLOW) vars > /dev/null
	. $(FLOW_VARS) && SLACK_LEVEL=dfea_part SLACK_NAME=$* SLACK_LIBS="$(call corner_libs,$(call corner_of,$*))" \
	  SLACK_NETLISTS=$(GRADE_SIGNOFF)/dfea_part/layout/final.v SLACK_SDC=$(CONSTRAINTS)/dfea_part/$(call mode_of,$*).sdc \
	  SLACK_SPEF=$(GRADE_SIGNOFF)/dfea_part/parasitics/$(call corner_of,$*).spef SLACK_ENDPOINTS=$@ \
	  $(LAYOUT_SHELL) $(ROOT)/scripts/level_slack.tcl > $(@:.tsv=.log) 2>&1 || { tail -20 $(@:.tsv=.log); exit 1; }
	grep -E '^(dfea_part|endpoints)' $(@:.tsv=.log)

$(GRADE_OUT)/dfea_top-%.tsv: FORCE
	mkdir -p $(@D)
	$(FLOW) vars > /dev/null
	. $(FLOW_VARS) && SLACK_LEVEL=dfea_top SLACK_NAME=$* \
	  SLACK_LIBS="$(call corner_libs,$(call corner_of,$*)) $(GRADE_BUILD)/dfea_part/views/dfea_part_$(call grade_view_corner,$(call corner_of,$*)).lib" \
	  SLACK_NETLISTS=$(GRADE_SIGNOFF)/dfea_top/layout/final.v SLACK_SDC=$(CONSTRAINTS)/dfea_top/$(call mode_of,$*).sdc \
	  SLACK_SPEF=$(GRADE_SIGNOFF)/dfea_top/parasitics/$(call corner_of,$*).spef SLACK_ENDPOINTS=$@ \
	  $(LAYOUT_SHELL) $(ROOT)/scripts/level_slack.tcl > $(@:.tsv=.log) 2>&1 || { tail -20 $(@:.tsv=.log); exit 1; }
	grep -E '^(dfea_top|endpoints)' $(@:.tsv=.log)

# Flat timing fails on a miss, which is the point here, so only a missing
# endpoint list stops the run.
$(GRADE_OUT)/flat-%.tsv: TOP_NETLIST = $(GRADE_SIGNOFF)/dfea_top/layout/final.v
$(GRADE_OUT)/flat-%.tsv: PART_NETLIST = $(GRADE_SIGNOFF)/dfea_part/layout/final.v
$(GRADE_OUT)/flat-%.tsv: TOP_PARASITICS = $(GRADE_SIGNOFF)/dfea_top/parasitics
$(GRADE_OUT)/flat-%.tsv: PART_PARASITICS = $(GRADE_SIGNOFF)/dfea_part/parasitics

$(GRADE_OUT)/flat-%.tsv: FORCE
	mkdir -p $(@D)
	rm -f $@
	$(FLOW) vars > /dev/null
	export FLAT_ENDPOINTS=$@ && $(call flat_timing_run,$*,,$(@:.tsv=.rpt)) > $(@:.tsv=.log) 2>&1 || true
	test -s $@ || { tail -20 $(@:.tsv=.log); exit 1; }
	grep -E 'worst slack|^endpoints|insertion' $(@:.tsv=.rpt) $(@:.tsv=.log) | sed 's/^[^:]*://'
