# DELAY SIMULATION
# The delay harness runs on the top's routed netlist with the partition's in all four places,
# first without delays and then with delays written from the sign-off parasitics at the slow
# and at the fast corner. Its output trace must be equal in every cycle. The netlists and
# parasitics are copied first, because a later run may rewrite them.
include tools/delay_sim.mk

DELAY_DIR ?= $(BUILD)/delay_sim$(TOP_SUFFIX)
DELAY_INPUTS := $(DELAY_DIR)/inputs
DELAY_SPEF_CORNERS := slow_1p08V_125C fast_1p32V_m40C
DELAY_HARNESS := tb/asrc_model_pkg.sv tb/asrc_delay_tb.sv
DELAY_EXIT_PROBES := $(DELAY_INPUTS)/exit_probes.svh

.PHONY: delay-sim delay-sim-inputs delay-sim-zero delay-sim-slow delay-sim-fast delay-sim-bad \
	delay-sim-bad-crossing delay-sim-probes-bad

# TEST-MODE EXIT
# The harness ends with two exits from test mode after a scan shift, and counts the rising
# edges for which each of the ten domains holds its reset. Every run must give the count of
# both exits in all ten domains, and no exit may fail its bound of 2 to 3 edges.
EXIT_RESULTS := 20
# $(call exit_bound,LOG)
exit_bound = grep '^EXIT' $(1) && test $$(grep -c '^EXIT stages' $(1)) -eq $(EXIT_RESULTS) && \
	! grep -q '^EXIT FAIL' $(1)

delay-sim: delay-sim-slow delay-sim-fast

# INPUTS
# The harness's exit probes are found in the copied netlists. The source list gives the
# include's name with escaped quotes, because the simulator drops bare quotes from a list.
delay-sim-inputs:
	rm -rf $(DELAY_INPUTS) && mkdir -p $(DELAY_INPUTS)
	cp $(TOP_DIR)/final.v $(DELAY_INPUTS)/top.v
	cp $(PORT_DIR)/final.v $(DELAY_INPUTS)/port.v
	for corner in $(DELAY_SPEF_CORNERS); do \
	  cp $(BUILD)/signoff/$(TOP_LEVEL)/parasitics/$$corner.spef $(DELAY_INPUTS)/top_$$corner.spef || exit 1; \
	  cp $(BUILD)/signoff/$(PORT)/parasitics/$$corner.spef $(DELAY_INPUTS)/port_$$corner.spef || exit 1; \
	done
	python3 scripts/exit_probe_paths.py --port-netlist $(DELAY_INPUTS)/port.v --top-netlist $(DELAY_INPUTS)/top.v \
	  $(DELAY_EXIT_PROBES)
	printf '%s\n' '+define+DELAY_EXIT_PROBES=\"$(abspath $(DELAY_EXIT_PROBES))\"' $(SIM_MEMORIES) \
	  $(DELAY_INPUTS)/top.v $(DELAY_INPUTS)/port.v $(DELAY_HARNESS) > $(DELAY_DIR)/sources.f

# BAD PROBE NETLISTS
# The probe paths must not be found in a partition netlist whose stream synchronizer has lost
# its second exit flip-flop, nor in one without reset pins.
DELAY_BAD_PROBES := $(DELAY_DIR)/bad_probes

# $(call bad_probes,NAME,SED_SCRIPT,FAULT_PATTERN,FAIL_PATTERN)
define bad_probes
	sed '$(2)' $(DELAY_INPUTS)/port.v > $(DELAY_BAD_PROBES)/$(1).v
	test $$(grep -c '$(3)' $(DELAY_BAD_PROBES)/$(1).v) -gt 0
	if python3 scripts/exit_probe_paths.py --port-netlist $(DELAY_BAD_PROBES)/$(1).v \
	    --top-netlist $(DELAY_INPUTS)/top.v $(DELAY_BAD_PROBES)/$(1).svh > $(DELAY_BAD_PROBES)/$(1).txt; then \
	  echo "the probe paths were found in $(1).v"; exit 1; \
	fi
	grep '^FAIL' $(DELAY_BAD_PROBES)/$(1).txt
	grep -q '$(4)' $(DELAY_BAD_PROBES)/$(1).txt
	test ! -e $(DELAY_BAD_PROBES)/$(1).svh
endef

# Without the exit flip-flop
NO_EXIT_SED := s/u_stream_reset\.exit_stage2\$$/u_stream_reset.held_stage2$$/
NO_EXIT_FAULT := u_stream_reset\.held_stage2\$$
NO_EXIT_FAIL := ^FAIL asrc_port: 0 flip-flops named u_stream_reset\.exit_stage2$$

# Without reset pins
NO_RESET_SED := s/\.RESET_B(/.SET_B(/g
NO_RESET_FAULT := \.SET_B(
NO_RESET_FAIL := ^FAIL asrc_port: no net after u_core_reset\.stage2.* reaches a reset pin clocked from core_clk$$

delay-sim-probes-bad:
	rm -rf $(DELAY_BAD_PROBES) && mkdir -p $(DELAY_BAD_PROBES)
	$(call bad_probes,without_exit_stage,$(NO_EXIT_SED),$(NO_EXIT_FAULT),$(NO_EXIT_FAIL))
	$(call bad_probes,without_reset_pins,$(NO_RESET_SED),$(NO_RESET_FAULT),$(NO_RESET_FAIL))

# ZERO-DELAY RUN
# $(call zero_delay_run,SOURCE_LIST,OUT[,OPTIONS])
define zero_delay_run
	rm -rf $(2) && mkdir -p $(2)
	start=$$(date +%s); \
	  $(call zero_delay_simulate,$(1),$(3) +trace=$(2)/trace.txt,$(2)/sim.log); \
	  echo "zero-delay run: $$(( $$(date +%s) - start )) s"
endef

delay-sim-zero: delay-sim-inputs
	$(call zero_delay_run,$(DELAY_DIR)/sources.f,$(DELAY_DIR)/zero)
	grep -v '^\[' $(DELAY_DIR)/zero/sim.log | grep -v '^EXIT' | tail -n 6
	tail -n 1 $(DELAY_DIR)/zero/trace.txt | grep -q '^E '
	$(call exit_bound,$(DELAY_DIR)/zero/sim.log)

# DELAYED RUNS
# One timing session a corner writes the SDF. The harness then runs once for the trace and
# the timing check report, and once more with a probe that writes the pin changes of every
# register in that report, which names the pin of each violation.
# $(call delay_corner,CORNER,SPEF_CORNER)
define delay_corner
	rm -rf $(DELAY_DIR)/$(1) && mkdir -p $(DELAY_DIR)/$(1)
	CORNER=$(1) PORT_NETLIST=$(DELAY_INPUTS)/port.v TOP_NETLIST=$(DELAY_INPUTS)/top.v \
	  PORT_SPEF=$(DELAY_INPUTS)/port_$(2).spef TOP_SPEF=$(DELAY_INPUTS)/top_$(2).spef \
	  SDF=$(DELAY_DIR)/$(1)/timer.sdf $(call layout,scripts/write_sdf.tcl,$(DELAY_DIR)/$(1)/sdf.log)
	grep '^ANNOTATION\|^LATENCY' $(DELAY_DIR)/$(1)/sdf.log
	grep -q '^ANNOTATION $(1) nets without parasitics 0$$' $(DELAY_DIR)/$(1)/sdf.log
	python3 scripts/sdf_for_simulation.py $(DELAY_DIR)/$(1)/timer.sdf $(DELAY_DIR)/$(1)/$(1).sdf \
	  --netlist $(DELAY_INPUTS)/top.v --netlist $(DELAY_INPUTS)/port.v
	start=$$(date +%s); \
	  $(call delay_simulate,$(DELAY_DIR)/sources.f,$(DELAY_DIR)/$(1)/$(1).sdf,$(DELAY_DIR)/$(1)/report.tsv,+trace=$(DELAY_DIR)/$(1)/trace.txt,$(DELAY_DIR)/$(1)/sim.log); \
	  echo "$(1) run: $$(( $$(date +%s) - start )) s"
	$(call sdf_annotation,$(DELAY_DIR)/$(1)/sim.log)
	$(call violation_rows,$(DELAY_DIR)/$(1)/report.tsv,$(DELAY_DIR)/$(1)/violations.tsv,$(DELAY_DIR)/$(1)/sim.log)
	python3 scripts/delay_compare.py --violations $(DELAY_DIR)/$(1)/violations.tsv \
	  --write-probe $(DELAY_DIR)/$(1)/probe.sv $(DELAY_DIR)/$(1)/pin_changes.txt
	start=$$(date +%s); \
	  $(call delay_probe_simulate,$(DELAY_DIR)/sources.f,$(DELAY_DIR)/$(1)/$(1).sdf,$(DELAY_DIR)/$(1)/probe_report.tsv,+trace=$(DELAY_DIR)/$(1)/probe_trace.txt,$(DELAY_DIR)/$(1)/probe.log,$(DELAY_DIR)/$(1)/probe.sv); \
	  echo "$(1) probe run: $$(( $$(date +%s) - start )) s"
	cmp $(DELAY_DIR)/$(1)/report.tsv $(DELAY_DIR)/$(1)/probe_report.tsv
	cmp $(DELAY_DIR)/$(1)/trace.txt $(DELAY_DIR)/$(1)/probe_trace.txt
	python3 scripts/delay_compare.py --reference $(DELAY_DIR)/zero/trace.txt --trace $(DELAY_DIR)/$(1)/trace.txt \
	  --violations $(DELAY_DIR)/$(1)/violations.tsv --probe $(DELAY_DIR)/$(1)/pin_changes.txt --corner $(1) \
	  > $(DELAY_DIR)/$(1)/compare.txt; status=$$?; cat $(DELAY_DIR)/$(1)/compare.txt; exit $$status
endef

delay-sim-slow: delay-sim-zero
	$(call delay_corner,slow,slow_1p08V_125C)
	$(call exit_bound,$(DELAY_DIR)/slow/sim.log)

delay-sim-fast: delay-sim-zero
	$(call delay_corner,fast,fast_1p32V_m40C)
	$(call exit_bound,$(DELAY_DIR)/fast/sim.log)

# BAD TRACE
# One sample bit of port 2's first frame is flipped in the slow run's trace, which the
# comparison must refuse on exactly that cycle. Two violations are then added at the time of
# the first: an exit flip-flop's recovery outside an exit from test mode and a register's
# setup, which the comparison must count as having no expected cause.
delay-sim-bad:
	awk '!done && $$1 == "O" && $$22 == "1" { \
	  last = substr($$23, 48, 1); $$23 = substr($$23, 1, 47) (last == "0" ? "1" : "0"); done = 1 } { print }' \
	  $(DELAY_DIR)/slow/trace.txt > $(DELAY_DIR)/slow/bad_trace.txt
	test $$(cmp -l $(DELAY_DIR)/slow/trace.txt $(DELAY_DIR)/slow/bad_trace.txt | wc -l) -eq 1
	if python3 scripts/delay_compare.py --reference $(DELAY_DIR)/zero/trace.txt \
	    --trace $(DELAY_DIR)/slow/bad_trace.txt --violations $(DELAY_DIR)/slow/violations.tsv \
	    --probe $(DELAY_DIR)/slow/pin_changes.txt --corner slow > $(DELAY_DIR)/slow/bad_compare.txt; then \
	  echo "the comparison passed a trace with one sample bit flipped"; exit 1; \
	fi
	grep '^  cycle \|^FAIL slow: 1 traced cycles differ' $(DELAY_DIR)/slow/bad_compare.txt
	awk -F '\t' 'NR == 1 { print; \
	  print $$1 "\tasrc_delay_tb.dut.u_core_reset_sync.exit_stage1$$_DFF_PP0_\tsg13g2_dfrbp_1\t$$recovery\t" $$5; \
	  print $$1 "\tasrc_delay_tb.dut.u_regs.response_toggle$$_DFFE_PP0P_\tsg13g2_sdfrbp_1\t$$setup\t" $$5; next } { print }' \
	  $(DELAY_DIR)/slow/violations.tsv > $(DELAY_DIR)/slow/bad_violations.tsv
	test $$(( $$(wc -l < $(DELAY_DIR)/slow/bad_violations.tsv) - $$(wc -l < $(DELAY_DIR)/slow/violations.tsv) )) -eq 2
	if python3 scripts/delay_compare.py --reference $(DELAY_DIR)/zero/trace.txt \
	    --trace $(DELAY_DIR)/slow/trace.txt --violations $(DELAY_DIR)/slow/bad_violations.tsv \
	    --probe $(DELAY_DIR)/slow/pin_changes.txt --corner slow > $(DELAY_DIR)/slow/bad_violations.txt; then \
	  echo "the comparison passed an exit flip-flop's recovery outside an exit and a register's setup"; exit 1; \
	fi
	grep '^FAIL slow: 2 registers violate a timing check for no expected cause' $(DELAY_DIR)/slow/bad_violations.txt

# BAD CROSSING
# Port 1's stream clock starts 1.5 ns earlier, which moves its instants across the core edge.
# The comparison must refuse the crossings that come near the edge.
delay-sim-bad-crossing:
	rm -rf $(DELAY_DIR)/near_edge && mkdir -p $(DELAY_DIR)/near_edge
	$(call zero_delay_simulate,$(DELAY_DIR)/sources.f,+stream1_phase=3.6 +trace=$(DELAY_DIR)/near_edge/zero_trace.txt,$(DELAY_DIR)/near_edge/zero.log)
	$(call delay_simulate,$(DELAY_DIR)/sources.f,$(DELAY_DIR)/slow/slow.sdf,$(DELAY_DIR)/near_edge/report.tsv,+stream1_phase=3.6 +trace=$(DELAY_DIR)/near_edge/trace.txt,$(DELAY_DIR)/near_edge/sim.log)
	$(call violation_rows,$(DELAY_DIR)/near_edge/report.tsv,$(DELAY_DIR)/near_edge/violations.tsv,$(DELAY_DIR)/near_edge/sim.log)
	if python3 scripts/delay_compare.py --reference $(DELAY_DIR)/near_edge/zero_trace.txt \
	    --trace $(DELAY_DIR)/near_edge/trace.txt --violations $(DELAY_DIR)/near_edge/violations.tsv \
	    --corner slow > $(DELAY_DIR)/near_edge/compare.txt; then \
	  echo "the comparison passed instants at the core edge"; exit 1; \
	fi
	grep '^FAIL slow: crossing too near a core edge: port 1 ' $(DELAY_DIR)/near_edge/compare.txt | head -n 3
	grep '^OUTPUTS\|^CROSSINGS\|^  synchronizer' $(DELAY_DIR)/near_edge/compare.txt

