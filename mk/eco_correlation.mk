# ECO CORRELATION
# The top's ECO times its routed layout in one session with both corners,
# and sign-off times one corner a session. Both are set up here on the final
# layout and compared on the 20 worst setup endpoints of func at SS and the
# 20 worst hold endpoints of shift at FF by sign-off's own sta.tsv. Each
# factor session is the ECO's set-up with one factor taken from sign-off's.
.PHONY: eco-correlation eco-correlation-bad

CORRELATION_OUT ?= $(CHECKS)/eco_correlation
CORRELATION_DB ?= $(ROOT)/$(BUILD_DIR)/dfea_top/flow/results/$(PLATFORM)/dfea_top/base/6_final.odb
CORRELATION_SIGNOFF ?= $(ROOT)/$(BUILD_DIR)/signoff/dfea_top
CORRELATION_COUNT = 20
CORRELATION_THREADS ?= 1
# Added to the worst difference, for endpoints outside the two sets and the
# difference between the two timers (under 1 ps on these sets).
CORRELATION_ALLOWANCE_PS = 5
CORRELATION_VARIANTS = eco spef round corner derate crpr signoff replica
CORRELATION_TSV = $(foreach set,setup hold,$(foreach variant,$(CORRELATION_VARIANTS),$(CORRELATION_OUT)/$(set)-$(variant).tsv))

# The flow's variables of the top, written in this check's own folder.
CORRELATION_VARS = $(CORRELATION_OUT)/flow/objects/$(PLATFORM)/dfea_top/base/vars.sh

# func at SS for setup, shift at FF for hold.
correlation_mode = $(if $(filter setup,$(1)),func,shift)
correlation_corner = $(if $(filter setup,$(1)),slow,fast)
correlation_libs = $(if $(filter setup,$(1)),SLOW,FAST)_LIB_FILES
correlation_facts = $(CORRELATION_SIGNOFF)/timing/$(call correlation_mode,$(1))/$(if $(filter setup,$(1)),SS,FF)
correlation_spef = $(CORRELATION_SIGNOFF)/parasitics/$(if $(filter setup,$(1)),SS,FF).spef

eco-correlation: $(CORRELATION_OUT)/correlation.rpt

$(CORRELATION_OUT)/correlation.rpt: $(CORRELATION_TSV)
	python3 $(ROOT)/scripts/eco_correlation.py report $(CORRELATION_OUT) \
	  $(call correlation_facts,setup)/sta.tsv $(call correlation_facts,hold)/sta.tsv \
	  $(ROOT)/flow/dfea_top/config.mk $(CORRELATION_ALLOWANCE_PS) $@

$(CORRELATION_VARS):
	mkdir -p $(CORRELATION_OUT)
	$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/dfea_top/config.mk \
	  WORK_HOME=$(CORRELATION_OUT)/flow $(LAYOUT_FLOW_ARGS) vars > /dev/null

$(CORRELATION_OUT)/%.list: FORCE
	mkdir -p $(@D)
	python3 $(ROOT)/scripts/eco_correlation.py endpoints $(call correlation_facts,$*)/sta.tsv $* $(CORRELATION_COUNT) $@

# SESSIONS
# $(1): set, $(2): endpoint list, $(3): output, $(4): the variant's settings,
# $(5): timer. Sign-off's library list of the corner is read from its own
# session script.
define correlation-session
. $(CORRELATION_VARS) && libs="$$(sed -n 's/^set ::so::libs \[list \(.*\)\]$$/\1/p' $(call correlation_facts,$(1))/sta.tcl | tr -d '"')" && \
	  { test -n "$$libs" || { echo "correlation: no library list in $(call correlation_facts,$(1))/sta.tcl"; exit 1; }; } && \
	  CORRELATION_NAME=$(notdir $(basename $(basename $(3)))) CORRELATION_CORNER=$(call correlation_corner,$(1)) \
	  CORRELATION_ENDPOINTS=$(2) CORRELATION_SLACKS=$(3) CORRELATION_DB=$(CORRELATION_DB) \
	  CORRELATION_SDC=$(CONSTRAINTS)/dfea_top/$(call correlation_mode,$(1)).sdc \
	  EXTRACTION_EXE=$(EXTRACTION_EXE) EXTRACTION_SCRIPT=$(EXTRACTION_SCRIPT) $(4) $(5) $(ROOT)/scripts/eco_correlation.tcl
endef

# The variants. Only the ECO's own session extracts, and the factor sessions
# that keep its extraction read that SPEF.
TWO_CORNERS = CORRELATION_CORNERS="slow fast"
ONE_CORNER = CORRELATION_CORNERS=$(call correlation_corner,$(SET)) $(call correlation_libs,$(SET))="$$libs"
ECO_SPEF = $(CORRELATION_OUT)/$(SET)-eco.spef
$(CORRELATION_OUT)/%.tsv: SET = $(firstword $(subst -, ,$*))
$(CORRELATION_OUT)/%.tsv: THREADS = $(CORRELATION_THREADS)
$(CORRELATION_OUT)/%.tsv: TIMER = $(LAYOUT_SHELL)
$(CORRELATION_OUT)/%-eco.tsv: SESSION = $(TWO_CORNERS) CORRELATION_EXTRACT=$(ECO_SPEF)
$(CORRELATION_OUT)/%-spef.tsv: SESSION = $(TWO_CORNERS) CORRELATION_SPEF=$(call correlation_spef,$(SET))
# The ECO's own SPEF of its last round in the mode, written before that
# round's repair, so that the nets it changed later go without parasitics.
$(CORRELATION_OUT)/%-round.tsv: SESSION = $(TWO_CORNERS) \
  CORRELATION_SPEF=$(lastword $(sort $(wildcard $(ROOT)/$(BUILD_DIR)/dfea_top/reports/eco_*_$(call correlation_mode,$(SET)).spef)))
$(CORRELATION_OUT)/%-corner.tsv: SESSION = $(ONE_CORNER) CORRELATION_SPEF=$(ECO_SPEF)
$(CORRELATION_OUT)/%-derate.tsv: SESSION = $(TWO_CORNERS) CORRELATION_SPEF=$(ECO_SPEF) CORRELATION_DERATE=0
$(CORRELATION_OUT)/%-crpr.tsv: SESSION = $(TWO_CORNERS) CORRELATION_SPEF=$(ECO_SPEF) CORRELATION_CRPR=0
$(CORRELATION_OUT)/%-signoff.tsv: SESSION = $(ONE_CORNER) CORRELATION_SPEF=$(call correlation_spef,$(SET))
# The replica runs in OpenROAD on sign-off's own copy of the layout, since
# OpenROAD cannot read the final database.
$(CORRELATION_OUT)/%-replica.tsv: SESSION = $(ONE_CORNER) CORRELATION_SPEF=$(call correlation_spef,$(SET)) \
  CORRELATION_DB=$(CORRELATION_SIGNOFF)/layout/final.odb CORRELATION_DIVIDER=1
$(CORRELATION_OUT)/%-replica.tsv: TIMER = $(EXTRACTION_EXE) -no_init -no_splash -threads $(CORRELATION_THREADS) -exit

$(foreach set,setup hold,$(foreach variant,corner derate crpr,$(eval $(CORRELATION_OUT)/$(set)-$(variant).tsv: $(CORRELATION_OUT)/$(set)-eco.tsv)))

$(CORRELATION_OUT)/%.tsv: $(CORRELATION_VARS) $(CORRELATION_OUT)/setup.list $(CORRELATION_OUT)/hold.list
	rm -f $@ $@.new
	( $(call correlation-session,$(SET),$(CORRELATION_OUT)/$(SET).list,$@.new,$(SESSION),$(TIMER)) ) > $(@:.tsv=.log) 2>&1 || \
	  { tail -20 $(@:.tsv=.log); exit 1; }
	mv $@.new $@
	tail -1 $(@:.tsv=.log)

# BAD CASE
# An endpoint list that names a register the layout does not have must stop
# the ECO's session before it extracts or times anything.
eco-correlation-bad: SET = setup
eco-correlation-bad: $(CORRELATION_VARS)
	mkdir -p $(CHECKS)/bad
	{ echo 'max u_mc_if.end_read_ptr[1]$$_DFF_P_/D'; echo 'max u_mc_if.no_such_register$$_DFF_P_/D'; } > $(CHECKS)/bad/eco_correlation.list
	$(call expect-failure,( $(call correlation-session,setup,$(CHECKS)/bad/eco_correlation.list,$(CHECKS)/bad/eco_correlation.tsv,$(TWO_CORNERS) \
	  CORRELATION_EXTRACT=$(CHECKS)/bad/eco_correlation.spef,$(LAYOUT_SHELL)) ),$(CHECKS)/bad/eco_correlation.log,correlation: no endpoint u_mc_if.no_such_register)
