# FORMAL PROOFS
# Each proof builds its model with Yosys and runs PDR from ABC in its own build folder. A
# proof target passes only when PDR, or the signal correspondence ahead of it, proves the
# property, and its bad case only when PDR finds a counterexample; an undecided run or an
# error fails both. PDR has 30 minutes: in CI the proofs share the machine with sign-off's
# mutant runs, and proof-update-strobe, 93 s on an idle machine, once ended undecided there
# after 600 s.
FORMAL := $(BUILD)/formal
FORMAL_SECONDS := 1800
FORMAL_RTL = $(addprefix $(CURDIR)/,$(PORT_RTL))
FORMAL_CELLS := $(CURDIR)/formal/cells.sv
FORMAL_CHECK := read_aiger model.aig; fold; strash; scorr; dc2; scorr; print_stats; pdr -T $(FORMAL_SECONDS)

.PHONY: proofs proofs-bad proof-update-strobe proof-update-strobe-bad proof-mixer-done \
	proof-mixer-done-bad

proofs: proof-update-strobe proof-mixer-done
proofs-bad: proof-update-strobe-bad proof-mixer-done-bad

# $(call formal_mutant,RTL,MODULE,SED,COPY)
# A copy of RTL named MODULE_mutant, with one substitution that must change exactly one line.
formal_mutant = sed -e 's/^module $(2) /module $(2)_mutant /' -e '$(3)' $(1) > $(4) && \
	test "$$(diff $(1) $(4) | grep -c '^>')" = 2

# $(call formal_edit,RTL,SED,COPY)
# A copy of RTL under its own module name, with one substitution that must change one line.
formal_edit = sed -e '$(2)' $(1) > $(3) && test "$$(diff $(1) $(3) | grep -c '^>')" = 1

# $(call formal_prove,HARNESS,DIR,SOURCES,PREPARE)
# PREPARE runs first in the new folder. Exits 0 when proved, 3 on a counterexample and 2 when
# undecided.
formal_prove = rm -rf $(2) && mkdir -p $(2) && \
	$(if $(4),$(4) &&) \
	cd $(2) && SOURCES="$(3) $(CURDIR)/formal/$(1).sv" \
	  yosys -q -l model.log -c $(CURDIR)/formal/$(1).tcl > model.out 2>&1 && \
	TMPDIR=/tmp yosys-abc -c "$(FORMAL_CHECK)" > pdr.log 2>&1 && \
	python3 $(CURDIR)/formal/pdr_result.py pdr.log model.ywa

# UPDATE STROBE
# The mutant sets accepted_any on a cycle without a take instead of with one. The bad case
# never sets it, which changes out_update on the first frame after a take whose N/CTS
# pair is unchanged.
UPDATE_STROBE := $(FORMAL)/update_strobe
UPDATE_STROBE_BAD := $(FORMAL)/update_strobe_bad

proof-update-strobe:
	$(call formal_prove,update_strobe,$(UPDATE_STROBE),$(FORMAL_RTL) $(FORMAL_CELLS) \
	  $(CURDIR)/$(UPDATE_STROBE)/asrc_port_mutant.sv,$(call formal_mutant,rtl/asrc_port.sv,asrc_port,s/end else if (taken) begin/end else if (!taken) begin/,$(UPDATE_STROBE)/asrc_port_mutant.sv))

proof-update-strobe-bad:
	$(call formal_prove,update_strobe,$(UPDATE_STROBE_BAD),$(FORMAL_RTL) $(FORMAL_CELLS) \
	  $(CURDIR)/$(UPDATE_STROBE_BAD)/asrc_port_mutant.sv,$(call formal_mutant,rtl/asrc_port.sv,asrc_port,s/\(accepted_any <= 1.b\)1;/\10;/,$(UPDATE_STROBE_BAD)/asrc_port_mutant.sv)); \
	test $$? -eq 3

# MIXER DONE
# The proof of the update strobe takes the mixer's done as free but only while a pass is in
# flight, which this proves on the whole partition. The bad case never sets in_flight.
MIXER_DONE := $(FORMAL)/mixer_done
MIXER_DONE_BAD := $(FORMAL)/mixer_done_bad

proof-mixer-done:
	$(call formal_prove,mixer_done,$(MIXER_DONE),$(FORMAL_RTL) $(FORMAL_CELLS))

proof-mixer-done-bad:
	$(call formal_prove,mixer_done,$(MIXER_DONE_BAD),$(filter-out %/rtl/asrc_port.sv,$(FORMAL_RTL)) \
	  $(FORMAL_CELLS) $(CURDIR)/$(MIXER_DONE_BAD)/asrc_port.sv,$(call formal_edit,rtl/asrc_port.sv,s/\(in_flight <= 1.b\)1;/\10;/,$(MIXER_DONE_BAD)/asrc_port.sv)); \
	test $$? -eq 3
