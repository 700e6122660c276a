# BANK DERATE
# The banks have a typical view only, which sign-off reads at SS and FF with
# its 10% bank derate. Each session times the partition's sign-off layout in
# one mode and corner, setup at SS and hold at FF, and finds the derate on the
# bank at which each class of bank paths reaches zero slack, then times the
# class again at that derate.
.PHONY: bank-derate bank-derate-bad

BANK_DERATE_OUT = $(CHECKS)/bank_derate
BANK_SIGNOFF ?= $(SIGNOFF_OUT)/dfea_part
BANK_CELL ?= fakeram_256x64
BANK_MODES = func mbist
BANK_SESSIONS = $(foreach mode,$(BANK_MODES),$(foreach corner,$(CHECK_CORNERS),$(mode)_$(corner)))

# The layout tool cannot read sign-off's database, whose schema is older, and
# on the netlist it times the bank's address pins up to 36 ps away from
# sign-off. OpenROAD on the database repeats sign-off's slacks.
BANK_DERATE_EXE ?= openroad

# Sign-off reads its own copies of the SEQ libraries, in which the clock
# gates' arcs lose their when conditions, and keeps them in its liberty
# folder. The sessions read those copies in place of the kit's.
# $(1): session, $(2): table, $(3): bank cell, $(4): mode of the SDC.
bank_derate_run = ( libs=""; \
  for lib in $(call corner_libs,$(call corner_of,$(1))); do \
    test -f $(BANK_SIGNOFF)/liberty$$lib && lib=$(BANK_SIGNOFF)/liberty$$lib; libs="$$libs $$lib"; \
  done; \
  BANK_MODE=$(call mode_of,$(1)) BANK_CORNER=$(call corner_of,$(1)) \
  BANK_CHECK=$(if $(filter SS,$(call corner_of,$(1))),setup,hold) BANK_CELL=$(3) BANK_LIBS="$$libs" \
  BANK_DB=$(BANK_SIGNOFF)/layout/final.odb BANK_SPEF=$(BANK_SIGNOFF)/parasitics/$(call corner_of,$(1)).spef \
  BANK_SDC=$(CONSTRAINTS)/dfea_part/$(4).sdc BANK_TABLE=$(2) timeout $(CHECK_TIMEOUT_S) \
  $(BANK_DERATE_EXE) -no_init -no_splash -threads $(THREADS) -exit $(ROOT)/scripts/bank_derate.tcl )

# SESSIONS
$(BANK_DERATE_OUT)/%.tsv: FORCE
	mkdir -p $(@D)
	rm -f $@
	$(FLOW) vars > /dev/null
	. $(FLOW_VARS) && $(call bank_derate_run,$*,$@,$(BANK_CELL),$(call mode_of,$*)) \
	  > $(@:.tsv=.log) 2>&1 || { grep '^FAIL' $(@:.tsv=.log) || tail -20 $(@:.tsv=.log); rm -f $@; exit 1; }
	grep '^bank derate:' $(@:.tsv=.log)

# TABLE
# Every session must end with its class count, and every row must read as
# numbers where numbers belong. A derate of none is a hold path out of the
# bank that keeps slack with no bank delay at all.
define bank_derate_awk
function bad(message) {
  printf "FAIL bank derate table: %s line %d: %s\n", FILENAME, FNR, message
  failed = 1
  exit 1
}
FNR == 1 {
  if ($$0 != "class\tmode\tcorner\tcheck\tendpoints\tslack_ps\tbank_ps\tsignoff_derate\tderate\tconfirmed_ps\tstart\tend")
    bad("no header")
  sessions++
  next
}
$$1 == "classes" {
  if (NF != 2 || $$2 != rows[FILENAME]) bad("class count " $$2 " against " rows[FILENAME] " rows")
  ended[FILENAME] = 1
  next
}
{
  number = "^-?[0-9]+(\\.[0-9]+)?$$"
  session = FILENAME
  sub(/.*\//, "", session)
  if (NF != 12 || $$5 !~ /^[0-9]+$$/ || $$6 !~ number || $$7 !~ number || $$8 !~ number || $$10 !~ number ||
      ($$9 !~ number && $$9 != "none") || $$2 "_" $$3 ".tsv" != session || $$4 !~ /^(setup|hold)$$/)
    bad("cannot read '" $$0 "'")
  rows[FILENAME]++
  count++
  table[count] = sprintf("%-13s %-6s %-6s %-6s %9d %9.2f %8.2f %9.3f %7s %10.2f", $$1, $$2, $$3, $$4, $$5, $$6, $$7, $$8, $$9, $$10)
  limit[count] = sprintf("%s %s %s: %s to %s", $$1, $$2, $$3, $$11, $$12)
}
END {
  if (failed) exit 1
  for (file in rows) if (!(file in ended)) { printf "FAIL bank derate table: %s ends before its class count\n", file; exit 1 }
  if (sessions != expected) { printf "FAIL bank derate table: %d sessions, not %d\n", sessions, expected; exit 1 }
  printf "%-13s %-6s %-6s %-6s %9s %9s %8s %9s %7s %10s\n", "class", "mode", "corner", "check", "endpoints", "slack ps",
    "bank ps", "sign-off", "derate", "confirmed"
  for (row = 1; row <= count; row++) print table[row]
  print ""
  print "Limiting paths:"
  for (row = 1; row <= count; row++) print limit[row]
  print ""
  printf "bank derate: %d rows from %d sessions\n", count, sessions
}
endef

BANK_DERATE_TABLES = $(foreach session,$(BANK_SESSIONS),$(BANK_DERATE_OUT)/$(session).tsv)

bank-derate: $(BANK_DERATE_OUT)/bank_derate.rpt
	cat $<

$(BANK_DERATE_OUT)/bank_derate.rpt: export BANK_DERATE_AWK = $(bank_derate_awk)
$(BANK_DERATE_OUT)/bank_derate.rpt: $(BANK_DERATE_TABLES)
	awk -F'\t' -v expected=$(words $^) "$$BANK_DERATE_AWK" $^ > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@

# BAD CASES
# The check must fail on a bank cell that no library holds, and on a session
# timed with the shift constraints, which hold every bank disabled.
bank-derate-bad:
	mkdir -p $(BANK_DERATE_OUT)/bad
	$(FLOW) vars > /dev/null
	$(call expect-failure,. $(FLOW_VARS) && $(call bank_derate_run,func_SS,$(BANK_DERATE_OUT)/bad/cell.tsv,fakeram_512x64,func),\
	  $(BANK_DERATE_OUT)/bad/cell.log,FAIL bank derate func SS: no library cell .*/fakeram_512x64)
	$(call expect-failure,. $(FLOW_VARS) && $(call bank_derate_run,func_SS,$(BANK_DERATE_OUT)/bad/shift.tsv,$(BANK_CELL),shift),\
	  $(BANK_DERATE_OUT)/bad/shift.log,FAIL bank derate func SS: class flush read has no path)
