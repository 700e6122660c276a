# MUTANT PROOFS
# Survivors of the sign-off command's mutant check that no port can show are
# proved equal to the RTL by the equivalence checker. The mutant is rebuilt
# from the RTL with the check's own Yosys passes, then mapped to gates.
.PHONY: tap-mutant-proof tap-mutant-proof-bad

MUTANT_PROOFS = $(CHECKS)/mutant_proofs
TAP_SOURCES = $(addprefix $(ROOT)/rtl/,dfea_pkg.sv sync_bit.sv tap_ctrl.sv)
TAP_CLOCKS = tck

# $(1): name, $(2): bit of the Update-DR compare to invert, none for the
# unmutated netlist.
define tap-netlist
	mkdir -p $(MUTANT_PROOFS)/netlists
	TAP_SOURCES="$(TAP_SOURCES)" TAP_INVERT_BIT=$(2) TAP_NETLIST=$(MUTANT_PROOFS)/netlists/$(1).v \
	  TAP_GATES=$(MUTANT_PROOFS)/netlists/$(1)_gates.v \
	  yosys -q -l $(MUTANT_PROOFS)/netlists/$(1).log -y $(ROOT)/scripts/tap_mutant.py
endef

# The mutant must differ from the unmutated netlist in the one compare and
# nowhere else, or a pass would prove nothing. $(1): name, $(2): constant.
define tap-mutant-diff
	diff $(MUTANT_PROOFS)/netlists/unmutated.v $(MUTANT_PROOFS)/netlists/$(1).v > $(MUTANT_PROOFS)/netlists/$(1).diff; \
	  cat $(MUTANT_PROOFS)/netlists/$(1).diff; \
	  if [ "$$(grep -c '^[<>]' $(MUTANT_PROOFS)/netlists/$(1).diff)" != 2 ] || \
	    ! grep -q "^< .*= state == 3'h5;" $(MUTANT_PROOFS)/netlists/$(1).diff || \
	    ! grep -q "^> .*= state == $(2);" $(MUTANT_PROOFS)/netlists/$(1).diff; then \
	    echo "$@: $(1) is not the one compare changed to $(2)"; exit 1; fi
endef

# Top 6: bit 0 of the Update-DR compare inverted, so that it matches
# Select-IR. The unmutated netlist is proved first, as a check of the method.
tap-mutant-proof:
	$(call tap-netlist,unmutated,)
	$(call tap-netlist,update_dr_bit0,0)
	$(call tap-mutant-diff,update_dr_bit0,3'h4)
	$(call run-mutant-equivalence,$(MUTANT_PROOFS)/unmutated,tap_ctrl,$(TAP_SOURCES),$(MUTANT_PROOFS)/netlists/unmutated_gates.v,$(TAP_CLOCKS))
	$(call run-mutant-equivalence,$(MUTANT_PROOFS)/top_6,tap_ctrl,$(TAP_SOURCES),$(MUTANT_PROOFS)/netlists/update_dr_bit0_gates.v,$(TAP_CLOCKS))

# Bit 1 inverted makes the compare match Select-DR, which lies later in the
# mux tree and so takes the Update-DR transitions. The proof must find it.
tap-mutant-proof-bad:
	$(call tap-netlist,unmutated,)
	$(call tap-netlist,update_dr_bit1,1)
	$(call tap-mutant-diff,update_dr_bit1,3'h7)
	$(call expect-failure,$(call run-mutant-equivalence,$(MUTANT_PROOFS)/update_dr_bit1,tap_ctrl,$(TAP_SOURCES),$(MUTANT_PROOFS)/netlists/update_dr_bit1_gates.v,$(TAP_CLOCKS)),$(MUTANT_PROOFS)/update_dr_bit1.log,equivalence: the designs differ)
