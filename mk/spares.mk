# SPARE CELLS
# The spare groups of each level: groups, cells, mix, area and the largest
# distance from a standard cell to the nearest group, from the final DEF.
# The spares are also read from the databases after global placement, the
# clock tree and routing, and must be the same cells on the same nets in
# all four.
.PHONY: spare-report spare-report-level spare-report-bad spare-trial spare-trial-layout

SPARES_OUT = $(CHECKS)/spares
SPARE_LEVELS = dfea_part dfea_top
SPARE_STAGES = 3_3_place_gp 4_cts 5_2_route

spare-report:
	status=0; for level in $(SPARE_LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level spare-report-level || status=1; \
	done; exit $$status

# $(1): name of the report, $(2): the layout, $(3): 1 where rows are judged,
# $(4): folder.
spare_report_run = . $(FLOW_VARS) && $(2) SPARE_ROWS=$(3) SPARE_REPORT=$(4)/$(1).rpt SPARE_LIST=$(4)/$(1).txt \
  $(LAYOUT_SHELL) $(ROOT)/scripts/spare_report.tcl

define spare-stage
	$(call spare_report_run,$(1),$(2),$(3),$(SPARES_OUT)/$(LEVEL)) > $(SPARES_OUT)/$(LEVEL)/$(1).log 2>&1 || \
	  { tail -20 $(SPARES_OUT)/$(LEVEL)/$(1).log; echo "spares: $(LEVEL) $(1) failed"; exit 1; }
	grep -q '^spares: PASS$$' $(SPARES_OUT)/$(LEVEL)/$(1).rpt || { echo "spares: no verdict in $(SPARES_OUT)/$(LEVEL)/$(1).rpt"; exit 1; }
	echo "spares: $(LEVEL) $(1) PASS"

endef

spare-report-level:
	rm -rf $(SPARES_OUT)/$(LEVEL)
	mkdir -p $(SPARES_OUT)/$(LEVEL)
	$(FLOW) vars > /dev/null
	$(foreach stage,$(SPARE_STAGES),$(call spare-stage,$(stage),SPARE_DB=$(FLOW_RESULTS)/$(stage).odb,$(if $(filter 3_3_place_gp,$(stage)),0,1)))
	$(call spare-stage,final,SPARE_DEF=$(OUT)/final/$(LEVEL).def,1)
	for stage in $(wordlist 2,9,$(SPARE_STAGES)) final; do \
	  if ! cmp -s $(SPARES_OUT)/$(LEVEL)/3_3_place_gp.txt $(SPARES_OUT)/$(LEVEL)/$$stage.txt; then \
	    diff $(SPARES_OUT)/$(LEVEL)/3_3_place_gp.txt $(SPARES_OUT)/$(LEVEL)/$$stage.txt | head -20; \
	    echo "spares: $(LEVEL) changed between global placement and $$stage"; exit 1; \
	  fi; \
	done
	sed -n '/^groups /,/^farthest_um /p' $(SPARES_OUT)/$(LEVEL)/final.rpt | sed 's/^/$(LEVEL) /'

# The report must fail on the final partition with four groups renamed out of
# the spares (eleven left), with one spare input cut from its tie, and with a
# spare flop made a scan flop on scan_en.
spare-report-bad:
	$(MAKE) --no-print-directory LEVEL=dfea_part spare-report-bad-level

spare_case_def = $(CHECKS)/bad/spare_$(1).def

define spare-bad-case
	sed -f $(ROOT)/tests/cases/spare_$(1).sed $(OUT)/final/$(LEVEL).def > $(call spare_case_def,$(1))
	if cmp -s $(OUT)/final/$(LEVEL).def $(call spare_case_def,$(1)); then echo "$@: spare_$(1).sed changed nothing"; exit 1; fi
	$(call expect-failure,$(call spare_report_run,spare_$(1),SPARE_DEF=$(call spare_case_def,$(1)),1,$(CHECKS)/bad),$(CHECKS)/bad/spare_$(1).log,$(2))

endef

.PHONY: spare-report-bad-level
spare-report-bad-level:
	mkdir -p $(CHECKS)/bad
	$(FLOW) vars > /dev/null
	$(call spare-bad-case,groups_removed,FAIL groups: 11 groups$(comma) at least 12)
	$(call spare-bad-case,input_untied,FAIL tie: 1 inputs off .*spare_3_5/A on -)
	$(call spare-bad-case,flop_on_scan,FAIL scan: .*spare_1_1 is a scan flop)

# SPARE TRIAL
# One gate of the final partition rebuilt from the nearest spare of its cell
# by wiring alone; sign-off's frozen check then compares the result with the
# final partition, base layers kept. Only the frozen check's PASS line passes
# the trial.
SPARE_TRIAL = $(SPARES_OUT)/trial
SPARE_TRIAL_MASTER = NAND2x1_ASAP7_75t_R

spare-trial:
	$(MAKE) --no-print-directory LEVEL=dfea_part spare-trial-layout
	signoff run signoff/spare_trial/dfea_part.toml --only frozen -v -D build=$(BUILD_DIR) \
	  --out $(BUILD_DIR)/checks/spares/trial/signoff 2>&1 | tee $(SPARE_TRIAL)/frozen.log
	grep -q '^PASS  *frozen ' $(SPARE_TRIAL)/frozen.log || { echo "spare trial: frozen did not pass"; exit 1; }

spare-trial-layout:
	rm -rf $(SPARE_TRIAL)
	mkdir -p $(SPARE_TRIAL)
	$(FLOW) run RUN_SCRIPT=$(ROOT)/scripts/spare_trial.tcl RUN_LOG_NAME_STEM=spare_trial \
	  TRIAL_START_DB=$(FLOW_RESULTS)/6_final.odb TRIAL_MASTER=$(SPARE_TRIAL_MASTER) TRIAL_DEF=$(SPARE_TRIAL)/dfea_part.def \
	  TRIAL_DRC_REPORT=$(SPARE_TRIAL)/drc.rpt > /dev/null
	grep -E '^trial:|Number of violations' $(FLOW_LOGS)/spare_trial.log | tail -8
	grep -q 'Number of violations = 0' $(FLOW_LOGS)/spare_trial.log || { echo "spare trial: the router left violations"; exit 1; }
	test -s $(SPARE_TRIAL)/dfea_part.def
