# POWER AND IR DROP AT EACH CORNER
# Sign-off takes power and IR drop at the typical corner. These rules repeat
# its power step at SS, TT and FF on the netlists, parasitics and workload
# activity of the sign-off runs, and solve both levels' grids at each
# corner's peak power with sign-off's sources and resistances.
.PHONY: power-corners power-corners-bad ir-corners ir-corners-bad ir-images straps straps-bad

POWER_CORNERS = SS TT FF
POWER_LEVELS = dfea_part dfea_top
POWER_OUT = $(CHECKS)/power
IR_CORNERS_OUT = $(CHECKS)/ir_corners
PART_ACTIVITY ?= $(SIGNOFF_OUT)/dfea_part/activity/activity.tcl
TOP_ACTIVITY ?= $(SIGNOFF_OUT)/dfea_top/activity/activity.tcl
PART_PORTS_SDC ?= $(SIGNOFF_OUT)/dfea_part/power/ports.sdc
TOP_PORTS_SDC ?= $(SIGNOFF_OUT)/dfea_top/power/ports.sdc
PART_LAYOUT_DB ?= $(SIGNOFF_OUT)/dfea_part/layout/final.odb
TOP_LAYOUT_DB ?= $(SIGNOFF_OUT)/dfea_top/layout/final.odb
TOP_LAYOUT_DEF ?= $(SIGNOFF_OUT)/dfea_top/layout/final.def
PART_SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/dfea_part/report.json
TOP_SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/dfea_top/report.json
PART_VIEW_DIR = $(ROOT)/$(BUILD_DIR)/dfea_part/views
KIT_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
BUMP_TABLE = $(ROOT)/signoff/dfea_top.bumps.toml
POWER_EXE ?= sta
IR_EXE ?= openroad
POWER_TIMEOUT_S = 3600
IMAGES = $(ROOT)/doc/images

# Sign-off's IR step takes the kit's wire resistances and gives M8 and M9 the
# value of M7. IR_RC=$(ROOT)/flow/dfea_top/wire_rc.tcl solves with the
# flow's own M8 and M9 values instead.
IR_RC ?= $(KIT_DIR)/setRC.tcl

volts_SS = 0.63
volts_TT = 0.70
volts_TT_plain = 0.70
volts_FF = 0.77
view_SS = slow
view_TT = typical
view_FF = fast

kit_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(KIT_DIR)/lib/NLDM/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))

# MACRO VIEWS FOR POWER
# The power engine drops the workload's toggles on an output whose arc is
# clock to output, and counts no switching power there. The power views of the
# bank and the partition therefore time those arcs as combinational. The bank
# has a typical view only, which serves every corner.
power_view = sed 's/timing_type : rising_edge;/timing_type : combinational;/' $(1) > $(2)

$(POWER_OUT)/views/fakeram_256x64.lib: $(KIT_DIR)/lib/NLDM/fakeram_256x64.lib
	mkdir -p $(@D)
	$(call power_view,$<,$@)

# POWER
# Each level's final netlist and extracted parasitics at the corner, with the
# workload's activity and the port drivers and loads of the func mode as
# sign-off's power step read them.
# $(1): level, $(2): corner, $(3): netlist, $(4): parasitics folder, $(5): activity, $(6): ports, $(7): macro views.
power_run = POWER_LEVEL=$(1) POWER_CORNER=$(2) POWER_LIBS="$(call kit_libs,$(2)) $(7)" POWER_NETLIST=$(3) \
  POWER_SPEF=$(4)/$(2).spef POWER_SDC=$(6) POWER_ACTIVITY=$(5) POWER_TABLE=$@.new \
  timeout $(POWER_TIMEOUT_S) $(POWER_EXE) -no_init -no_splash -threads 1 -exit $(ROOT)/scripts/power_corner.tcl

$(POWER_OUT)/dfea_part_%.tsv: $(PART_NETLIST) $(PART_PARASITICS)/%.spef $(PART_ACTIVITY) $(PART_PORTS_SDC) \
  $(POWER_OUT)/views/fakeram_256x64.lib $(ROOT)/scripts/power_corner.tcl
	mkdir -p $(@D)
	rm -f $@
	$(call power_run,dfea_part,$*,$(PART_NETLIST),$(PART_PARASITICS),$(PART_ACTIVITY),$(PART_PORTS_SDC),$(POWER_OUT)/views/fakeram_256x64.lib) \
	  > $(@:.tsv=.log) 2>&1 || { tail -20 $(@:.tsv=.log); exit 1; }
	mv $@.new $@

# The partition's views are not prerequisites, since their own rule would
# start the partition's flow. Sign-off's report, which holds their hashes,
# stands in for them.
$(POWER_OUT)/dfea_top_%.tsv: $(TOP_NETLIST) $(TOP_PARASITICS)/%.spef $(TOP_ACTIVITY) $(TOP_PORTS_SDC) $(TOP_SIGNOFF_REPORT) \
  $(ROOT)/scripts/power_corner.tcl
	mkdir -p $(@D)/views
	rm -f $@
	$(call power_view,$(PART_VIEW_DIR)/dfea_part_$(view_$*).lib,$(POWER_OUT)/views/dfea_part_$(view_$*).lib)
	$(call power_run,dfea_top,$*,$(TOP_NETLIST),$(TOP_PARASITICS),$(TOP_ACTIVITY),$(TOP_PORTS_SDC),$(POWER_OUT)/views/dfea_part_$(view_$*).lib) \
	  > $(@:.tsv=.log) 2>&1 || { tail -20 $(@:.tsv=.log); exit 1; }
	mv $@.new $@

POWER_TABLES = $(foreach level,$(POWER_LEVELS),$(foreach corner,$(POWER_CORNERS),$(POWER_OUT)/$(level)_$(corner).tsv))

power-corners: $(POWER_OUT)/corners.rpt

$(POWER_OUT)/corners.rpt: $(POWER_TABLES) $(ROOT)/scripts/power_corners.py $(PART_SIGNOFF_REPORT) $(TOP_SIGNOFF_REPORT)
	python3 $(ROOT)/scripts/power_corners.py $(POWER_OUT) $@.new $(PART_NETLIST) $(TOP_NETLIST) \
	  $(PART_SIGNOFF_REPORT) $(TOP_SIGNOFF_REPORT)
	mv $@.new $@

# The check must fail on a typical partition run that lost its banks.
power-corners-bad: $(POWER_TABLES)
	rm -rf $(CHECKS)/bad/power
	mkdir -p $(CHECKS)/bad/power
	cp $(POWER_TABLES) $(POWER_TABLES:.tsv=.log) $(CHECKS)/bad/power/
	grep -v fakeram_256x64 $(POWER_OUT)/dfea_part_TT.tsv > $(CHECKS)/bad/power/dfea_part_TT.tsv
	$(call expect-failure,python3 $(ROOT)/scripts/power_corners.py $(CHECKS)/bad/power $(CHECKS)/bad/power/corners.rpt \
	  $(PART_NETLIST) $(TOP_NETLIST) $(PART_SIGNOFF_REPORT) $(TOP_SIGNOFF_REPORT),$(CHECKS)/bad/power_corners.log,FAIL dfea_part TT: 0 of 5 banks)

# IR DROP
# One session for each corner, level and rail. The partition is fed at its
# M6 pins, the top at the bump table's points on M9.
# $(1): corner, $(2): level, $(3): rail, $(4): database, $(5): bump table.
define ir-run
$(IR_CORNERS_OUT)/$(1)/$(2)/$(3).voltage.csv: $(POWER_OUT)/corners.rpt $(4) $(5) $(ROOT)/scripts/ir_corner.tcl
	mkdir -p $$(@D)
	rm -f $$@
	IR_NET=$(3) IR_VOLTS=$(volts_$(1)) IR_DB=$(4) IR_RC=$(IR_RC) IR_POWER=$(POWER_OUT)/$(2)_$(1).watts IR_BUMPS=$(5) \
	  IR_VOLTAGES=$$@ PLATFORM_DIR=$(KIT_DIR) timeout $(POWER_TIMEOUT_S) $(IR_EXE) -no_init -no_splash -threads 1 \
	  -exit $(ROOT)/scripts/ir_corner.tcl > $$(@D)/$(3).log 2>&1 || { tail -20 $$(@D)/$(3).log; exit 1; }
	test -s $$@

endef
$(foreach corner,$(POWER_CORNERS),$(foreach rail,VDD VSS, \
  $(eval $(call ir-run,$(corner),dfea_part,$(rail),$(PART_LAYOUT_DB),)) \
  $(eval $(call ir-run,$(corner),dfea_top,$(rail),$(TOP_LAYOUT_DB),$(BUMP_TABLE)))))

# The typical corner once more on sign-off's own power, without the bank
# top-up, for the comparison with sign-off's drop.
$(foreach rail,VDD VSS, \
  $(eval $(call ir-run,TT_plain,dfea_part,$(rail),$(PART_LAYOUT_DB),)) \
  $(eval $(call ir-run,TT_plain,dfea_top,$(rail),$(TOP_LAYOUT_DB),$(BUMP_TABLE))))
IR_SIGNOFF_SOLVES = $(foreach level,$(POWER_LEVELS),$(foreach rail,VDD VSS,$(IR_CORNERS_OUT)/TT_plain/$(level)/$(rail).voltage.csv))

# The maps and limits of each corner come from the IR map check. A drop over
# the limit leaves its report for the summary, which fails on it.
$(IR_CORNERS_OUT)/%/ir_map.rpt: $(foreach level,$(POWER_LEVELS),$(foreach rail,VDD VSS,$(IR_CORNERS_OUT)/%/$(level)/$(rail).voltage.csv)) \
  $(ROOT)/scripts/ir_map.py
	rm -f $@
	python3 $(ROOT)/scripts/ir_map.py $(@D) $(volts_$*) dfea_part=$(@D)/dfea_part dfea_top=$(@D)/dfea_top > $(@D)/ir_map.log 2>&1 || \
	  grep -q '^ir map: FAIL$$' $@ || { tail -20 $(@D)/ir_map.log; exit 1; }

IR_CORNER_MAPS = $(foreach corner,$(POWER_CORNERS),$(IR_CORNERS_OUT)/$(corner)/ir_map.rpt)

# $(1): folder, $(2): report.
ir_corners_run = python3 $(ROOT)/scripts/ir_corners.py $(1) $(2) $(POWER_OUT)/corners.rpt $(TOP_LAYOUT_DEF) \
  dfea_part=$(PART_IR) dfea_top=$(TOP_IR)

ir-corners: $(IR_CORNERS_OUT)/corners.rpt

$(IR_CORNERS_OUT)/corners.rpt: $(IR_CORNER_MAPS) $(IR_SIGNOFF_SOLVES) $(POWER_OUT)/corners.rpt $(ROOT)/scripts/ir_corners.py $(TOP_LAYOUT_DEF)
	$(call ir_corners_run,$(IR_CORNERS_OUT),$@.new)
	mv $@.new $@

# The check must fail on a typical top whose VDD grid sits 20 mV lower
# everywhere, 3.6% more at 1.25 times peak and far from sign-off's figure.
ir-corners-bad: $(IR_CORNER_MAPS) $(IR_SIGNOFF_SOLVES)
	rm -rf $(CHECKS)/bad/ir_corners
	$(foreach corner,$(POWER_CORNERS) TT_plain,$(foreach level,$(POWER_LEVELS),mkdir -p $(CHECKS)/bad/ir_corners/$(corner)/$(level); \
	  cp $(IR_CORNERS_OUT)/$(corner)/$(level)/V*.voltage.csv $(IR_CORNERS_OUT)/$(corner)/$(level)/V*.log \
	  $(CHECKS)/bad/ir_corners/$(corner)/$(level)/;))
	$(foreach corner,TT TT_plain,awk -F, -v OFS=, 'NR > 1 { $$6 = sprintf("%.6f", $$6 - 0.020) } { print }' \
	  $(IR_CORNERS_OUT)/$(corner)/dfea_top/VDD.voltage.csv > $(CHECKS)/bad/ir_corners/$(corner)/dfea_top/VDD.voltage.csv;)
	$(foreach corner,$(POWER_CORNERS),python3 $(ROOT)/scripts/ir_map.py $(CHECKS)/bad/ir_corners/$(corner) $(volts_$(corner)) \
	  dfea_part=$(CHECKS)/bad/ir_corners/$(corner)/dfea_part dfea_top=$(CHECKS)/bad/ir_corners/$(corner)/dfea_top > /dev/null;)
	$(call expect-failure,$(call ir_corners_run,$(CHECKS)/bad/ir_corners,$(CHECKS)/bad/ir_corners/corners.rpt),$(CHECKS)/bad/ir_corners.log,FAIL TT dfea_top VDD)
	grep -q 'FAIL TT dfea_top VDD: .* from sign-off' $(CHECKS)/bad/ir_corners.log || { echo "$@: no sign-off mismatch reported"; exit 1; }

# PICTURES
# The maps of the corner with the highest drop, both levels added, and the
# partition's own at that corner.
ir-images: $(IR_CORNERS_OUT)/corners.rpt
	corner=$$(awk '$$1 == "highest" && $$2 == "drop:" { print $$3 }' $<); test -n "$$corner"; \
	  for rail in VDD VSS; do \
	    cp $(IR_CORNERS_OUT)/$$corner/total_$$rail.png $(IMAGES)/ir_total_$$rail.png; \
	    cp $(IR_CORNERS_OUT)/$$corner/dfea_part_$$rail.png $(IMAGES)/ir_part_$$rail.png; \
	  done; echo "ir-images: corner $$corner"

# STRAPS
# The supply straps of each final DEF, per layer and net, for the integration
# notes. As with the views, sign-off's report stands in for the DEF, and the
# table fails on a DEF other than the one signed off.
straps: $(POWER_OUT)/straps_dfea_part.rpt $(POWER_OUT)/straps_dfea_top.rpt

define strap-table
$(POWER_OUT)/straps_$(1).rpt: $(SIGNOFF_OUT)/$(1)/report.json $(ROOT)/scripts/strap_table.py
	mkdir -p $$(@D)
	python3 $(ROOT)/scripts/strap_table.py $(ROOT)/$(BUILD_DIR)/$(1)/final/$(1).def $$< > $$@.new
	mv $$@.new $$@

endef
$(foreach level,$(POWER_LEVELS),$(eval $(call strap-table,$(level))))

# The table must fail on the partition's DEF held against the top's sign-off.
straps-bad:
	mkdir -p $(CHECKS)/bad
	$(call expect-failure,python3 $(ROOT)/scripts/strap_table.py $(ROOT)/$(BUILD_DIR)/dfea_part/final/dfea_part.def \
	  $(SIGNOFF_OUT)/dfea_top/report.json,$(CHECKS)/bad/straps.log,is not the DEF of)
