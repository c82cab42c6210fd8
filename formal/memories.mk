# MEMORY CAPTURE AND COEFFICIENT LOAD PROOFS
# Each proof runs sby on the RTL as it stands, or on a copy of one RTL file that sed changes in
# the proof's own build folder. A proof passes only on PASS. Its bad case passes only when sby
# reports FAIL with a counterexample, never on an error or a time-out.
MEMORY_PROOFS ?= $(BUILD)/memory_proofs

.PHONY: memory-proofs proof-capture-register proof-capture-register-bad proof-coef-write \
	proof-coef-write-bad proof-coef-regs proof-coef-regs-bad

memory-proofs: proof-capture-register proof-capture-register-bad proof-coef-write \
	proof-coef-write-bad proof-coef-regs proof-coef-regs-bad

# abc can hang with a long TMPDIR, so sby runs with /tmp. Each run leaves its sby folder and
# log in the proof's build folder, named after the task.
# $(call memory_proof,SBY,FOLDER,TASK,VARIABLES)
memory_proof = env TMPDIR=/tmp PROOF_ROOT=$(CURDIR) PROOF_WORK=$(abspath $(2)) $(4) \
	sby -f -d $(2)/$(3) formal/$(1).sby $(filter-out run,$(3)) > $(2)/$(3).log 2>&1 \
	|| { tail -n 20 $(2)/$(3).log; exit 1; }; tail -n 1 $(2)/$(3).log
# $(call memory_proof_fails,SBY,FOLDER,TASK,VARIABLES)
memory_proof_fails = status=0; \
	env TMPDIR=/tmp PROOF_ROOT=$(CURDIR) PROOF_WORK=$(abspath $(2)) $(4) \
	sby -f -d $(2)/$(3) formal/$(1).sby $(filter-out run,$(3)) > $(2)/$(3).log 2>&1 || status=$$?; \
	grep 'failed assertion' $(2)/$(3).log; \
	if [ $$status -ne 2 ] || ! grep -q 'DONE (FAIL' $(2)/$(3).log; then \
	  echo "$(1): no counterexample in the bad case (sby status $$status)"; exit 1; \
	fi

# FIRST HISTORY CAPTURE REGISTER
# The partition against a copy in which the test enable of the first capture gate is
# inverted, so that hist0_capture loads in every functional cycle. The tasks flight, bist and
# read prove lemmas on the partition alone, and miter compares the copies. The bad case
# inverts the gate's enable instead, so that the register misses the cycle after each read.
# Its lemmas are those of the unchanged partition, so only miter runs.
CAPTURE_GATE := /g_capture_gate/,/end/s/\.test_enable (scan_en),/.test_enable (scan_en ^ (memory == 0)),/
CAPTURE_GATE_BAD := /g_capture_gate/,/end/s/\.enable      (capture_load\[memory\] || !core_reset_n),/.enable      ((capture_load[memory] ^ (memory == 0)) || !core_reset_n),/

proof-capture-register:
	rm -rf $(MEMORY_PROOFS)/capture_register && mkdir -p $(MEMORY_PROOFS)/capture_register
	sed -e 's/^module asrc_port /module asrc_port_mutant /' -e '$(CAPTURE_GATE)' \
	  rtl/asrc_port.sv > $(MEMORY_PROOFS)/capture_register/asrc_port_mutant.sv
	grep -q 'scan_en ^ (memory == 0)' $(MEMORY_PROOFS)/capture_register/asrc_port_mutant.sv
	$(call memory_proof,capture_register,$(MEMORY_PROOFS)/capture_register,flight)
	$(call memory_proof,capture_register,$(MEMORY_PROOFS)/capture_register,bist)
	$(call memory_proof,capture_register,$(MEMORY_PROOFS)/capture_register,read)
	$(call memory_proof,capture_register,$(MEMORY_PROOFS)/capture_register,miter)

proof-capture-register-bad:
	rm -rf $(MEMORY_PROOFS)/capture_register_bad && mkdir -p $(MEMORY_PROOFS)/capture_register_bad
	sed -e 's/^module asrc_port /module asrc_port_mutant /' -e '$(CAPTURE_GATE_BAD)' \
	  rtl/asrc_port.sv > $(MEMORY_PROOFS)/capture_register_bad/asrc_port_mutant.sv
	grep -q 'capture_load\[memory\] ^ (memory == 0)' $(MEMORY_PROOFS)/capture_register_bad/asrc_port_mutant.sv
	$(call memory_proof_fails,capture_register,$(MEMORY_PROOFS)/capture_register_bad,miter)

# EVEN COEFFICIENT WRITE ENABLE
# The partition with the filter read left out of the even memory's write enable, with loads
# only as the register file gives them. The bad case also lets sts_idle ignore a pass in
# flight, so that a load can meet a filter read.
COEF_ENABLE := s/^\(  assign coef_even_wen = coef_load && !coef_odd && \)!interp_coef_read;/\11'b1;/
IDLE_BAD := s/^\(      sts_idle <= !enable && \)!in_flight\( && !cts_busy;\)/\11'b1\2/

proof-coef-write:
	rm -rf $(MEMORY_PROOFS)/coef_write && mkdir -p $(MEMORY_PROOFS)/coef_write
	sed -e "$(COEF_ENABLE)" rtl/asrc_port.sv > $(MEMORY_PROOFS)/coef_write/asrc_port.sv
	grep -q "coef_even_wen = coef_load && !coef_odd && 1'b1;" $(MEMORY_PROOFS)/coef_write/asrc_port.sv
	$(call memory_proof,coef_write,$(MEMORY_PROOFS)/coef_write,run)

proof-coef-write-bad:
	rm -rf $(MEMORY_PROOFS)/coef_write_bad && mkdir -p $(MEMORY_PROOFS)/coef_write_bad
	sed -e "$(COEF_ENABLE)" -e "$(IDLE_BAD)" rtl/asrc_port.sv > $(MEMORY_PROOFS)/coef_write_bad/asrc_port.sv
	grep -q "coef_even_wen = coef_load && !coef_odd && 1'b1;" $(MEMORY_PROOFS)/coef_write_bad/asrc_port.sv
	grep -q "sts_idle <= !enable && 1'b1 && !cts_busy;" $(MEMORY_PROOFS)/coef_write_bad/asrc_port.sv
	$(call memory_proof_fails,coef_write,$(MEMORY_PROOFS)/coef_write_bad,run)

# COEFFICIENT LOADS FROM THE REGISTER FILE
# The register file, with its slices, drives coef_write to a partition only three cycles
# after its sts_idle, which the previous proof assumes. The bad case drops the idle bits from
# the load check.
IDLE_CHECK_BAD := s/(coef_touched & (port_enable | ~idle_bits))/(coef_touched \& port_enable)/

proof-coef-regs:
	rm -rf $(MEMORY_PROOFS)/coef_regs && mkdir -p $(MEMORY_PROOFS)/coef_regs
	$(call memory_proof,coef_regs,$(MEMORY_PROOFS)/coef_regs,run,REGS_SOURCE=$(CURDIR)/rtl/asrc_regs.sv)

proof-coef-regs-bad:
	rm -rf $(MEMORY_PROOFS)/coef_regs_bad && mkdir -p $(MEMORY_PROOFS)/coef_regs_bad
	sed -e '$(IDLE_CHECK_BAD)' rtl/asrc_regs.sv > $(MEMORY_PROOFS)/coef_regs_bad/asrc_regs.sv
	grep -q '(coef_touched & port_enable) == 4' $(MEMORY_PROOFS)/coef_regs_bad/asrc_regs.sv
	$(call memory_proof_fails,coef_regs,$(MEMORY_PROOFS)/coef_regs_bad,run,REGS_SOURCE=$(abspath $(MEMORY_PROOFS)/coef_regs_bad/asrc_regs.sv))
