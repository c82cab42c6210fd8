# STREAM TOGGLE WITHOUT RESET
# The N/CTS generator against a copy whose stream toggle has no reset, as sign-off's mutant
# has it: the flip-flop keeps toggling on its gated stream clock, which the reset holds open.
# The bad case takes the reset off the phase accumulator instead, which moves the instants
# after a stream reset.
STREAM_TOGGLE := $(FORMAL)/stream_toggle
STREAM_TOGGLE_BAD := $(FORMAL)/stream_toggle_bad
STREAM_TOGGLE_RTL := $(CURDIR)/rtl/asrc_clock_gate.sv $(CURDIR)/rtl/asrc_sync.sv $(CURDIR)/rtl/asrc_ncts.sv \
	$(FORMAL_CELLS)
TOGGLE_RESET := -e '/^      stream_toggle <= /d' \
	-e '/^  assign stream_stamp_load = phase_sum\[32\];$$/r tests/cases/stream_toggle/toggle_without_reset.sv'
ACCUMULATOR_RESET := -e '/^      phase_accumulator <= /d' \
	-e '/^  assign phase_sum = /r tests/cases/stream_toggle/accumulator_without_reset.sv'

.PHONY: proof-stream-toggle proof-stream-toggle-bad

proofs: proof-stream-toggle
proofs-bad: proof-stream-toggle-bad

# The copies differ in the toggle until the core has seen a stream reset pass through both
# synchronizers and the edge detector, so signal correspondence takes four frames.
proof-stream-toggle proof-stream-toggle-bad: FORMAL_CHECK := read_aiger model.aig; fold; strash; scorr -F 4; \
	dc2; scorr -F 4; print_stats; pdr -T $(FORMAL_SECONDS)

# $(call register_without_reset,SED,REGISTER,COPY)
# The N/CTS generator as asrc_ncts_mutant, with REGISTER's two assignments moved into a block
# of its own without reset. Beside the module line, exactly two lines go and four come in.
register_without_reset = sed -e 's/^module asrc_ncts /module asrc_ncts_mutant /' $(1) rtl/asrc_ncts.sv > $(3) && \
	test "$$(diff rtl/asrc_ncts.sv $(3) | grep -c '^<')" = 3 && \
	test "$$(diff rtl/asrc_ncts.sv $(3) | grep -c '^>')" = 5 && \
	test "$$(grep -c '^    $(2) <= ' $(3))" = 1

proof-stream-toggle:
	$(call formal_prove,stream_toggle,$(STREAM_TOGGLE),$(STREAM_TOGGLE_RTL) $(CURDIR)/$(STREAM_TOGGLE)/asrc_ncts_mutant.sv, \
	  $(call register_without_reset,$(TOGGLE_RESET),stream_toggle,$(STREAM_TOGGLE)/asrc_ncts_mutant.sv))

proof-stream-toggle-bad:
	$(call formal_prove,stream_toggle,$(STREAM_TOGGLE_BAD),$(STREAM_TOGGLE_RTL) \
	  $(CURDIR)/$(STREAM_TOGGLE_BAD)/asrc_ncts_mutant.sv, \
	  $(call register_without_reset,$(ACCUMULATOR_RESET),phase_accumulator,$(STREAM_TOGGLE_BAD)/asrc_ncts_mutant.sv)); \
	test $$? -eq 3
