# TIME-STAMP RING
# The N/CTS generator whose ring address inverts bit 2 before each increment, so that it
# steps from a to (a ^ 4) + 1. From 0 that still visits every address once in 256 writes,
# which only reorders the words of u_stamp. sby proves by induction that the N/CTS outputs
# (task ring) and the BIST fail flags (task bist) equal those of the RTL. The bad case
# inverts bit 0 instead, which visits only the even addresses, so that a full ring reads the
# stamp of 128 writes before. Its CTS then differs after 256 writes, which bounded model
# checking finds on an output.
STAMP_RING := $(FORMAL)/stamp_ring
STAMP_RING_BAD := $(FORMAL)/stamp_ring_bad
STAMP_RING_STEP := s/\(stamp_address <= \)stamp_address\( + 1.b1;\)/\1{stamp_address[7:3], !stamp_address[2], stamp_address[1:0]}\2/
STAMP_RING_STEP_BAD := s/\(stamp_address <= \)stamp_address\( + 1.b1;\)/\1{stamp_address[7:1], !stamp_address[0]}\2/

.PHONY: proof-stamp-ring proof-stamp-ring-bad

proofs: proof-stamp-ring
proofs-bad: proof-stamp-ring-bad

# abc can hang with a long TMPDIR, so sby runs with /tmp.
# $(call stamp_ring_run,TASK,FOLDER)
stamp_ring_run = env TMPDIR=/tmp PROOF_ROOT=$(CURDIR) PROOF_WORK=$(abspath $(2)) \
	sby -f -d $(2)/$(1) formal/stamp_ring.sby $(1) > $(2)/$(1).log 2>&1

proof-stamp-ring:
	rm -rf $(STAMP_RING) && mkdir -p $(STAMP_RING)
	$(call formal_mutant,rtl/asrc_ncts.sv,asrc_ncts,$(STAMP_RING_STEP),$(STAMP_RING)/asrc_ncts_mutant.sv)
	$(call stamp_ring_run,ring,$(STAMP_RING)) || { tail -n 20 $(STAMP_RING)/ring.log; exit 1; }
	tail -n 1 $(STAMP_RING)/ring.log
	$(call stamp_ring_run,bist,$(STAMP_RING)) || { tail -n 20 $(STAMP_RING)/bist.log; exit 1; }
	tail -n 1 $(STAMP_RING)/bist.log

proof-stamp-ring-bad:
	rm -rf $(STAMP_RING_BAD) && mkdir -p $(STAMP_RING_BAD)
	$(call formal_mutant,rtl/asrc_ncts.sv,asrc_ncts,$(STAMP_RING_STEP_BAD),$(STAMP_RING_BAD)/asrc_ncts_mutant.sv)
	status=0; $(call stamp_ring_run,bad,$(STAMP_RING_BAD)) || status=$$?; \
	grep 'failed assertion' $(STAMP_RING_BAD)/bad.log; \
	if [ $$status -ne 2 ] || ! grep -q 'DONE (FAIL' $(STAMP_RING_BAD)/bad.log \
	  || ! grep -q 'failed assertion .*_output' $(STAMP_RING_BAD)/bad.log; then \
	  echo "stamp_ring: no counterexample on an output in the bad case (sby status $$status)"; exit 1; \
	fi
