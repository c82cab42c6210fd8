# PASS LENGTH
# A filter pass ends a fixed number of cycles after its accepted instant, so the instants
# raised while it runs are few, which the proof of the update strobe assumes. The bad case
# holds in_flight past the mixer's done unless the frame is discarded.
PASS_LENGTH := $(FORMAL)/pass_length
PASS_LENGTH_BAD := $(FORMAL)/pass_length_bad
PASS_LENGTH_EDIT := s/end else if (mix_done) begin/end else if (mix_done \&\& discard) begin/

.PHONY: proof-pass-length proof-pass-length-bad

proofs: proof-pass-length
proofs-bad: proof-pass-length-bad

proof-pass-length:
	$(call formal_prove,pass_length,$(PASS_LENGTH),$(FORMAL_RTL) $(FORMAL_CELLS))

proof-pass-length-bad:
	$(call formal_prove,pass_length,$(PASS_LENGTH_BAD), \
	  $(filter-out %/rtl/asrc_port.sv,$(FORMAL_RTL)) $(FORMAL_CELLS) \
	  $(CURDIR)/$(PASS_LENGTH_BAD)/asrc_port.sv, \
	  $(call formal_edit,rtl/asrc_port.sv,$(PASS_LENGTH_EDIT),$(PASS_LENGTH_BAD)/asrc_port.sv)); \
	test $$? -eq 3
