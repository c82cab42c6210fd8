.PHONY: exit-probes exit-probes-bad gate-edges gate-edges-bad reset-alone-bad bist-idle bist-idle-bad \
	config-follow config-follow-bad bist-stuck-cells bist-stuck-cells-bad \
	coef-load-guard coef-load-guard-bad coef-write-reset coef-write-reset-bad

TEST_DIR := $(BUILD)/tests

# $(call design_sources,RTL_DIR) prints the design's files in the order of design.json.
design_sources = python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' \
	| sed 's|^rtl/|$(1)/|'

# TEST-MODE EXIT IN EVERY DOMAIN
# The delay harness runs on the RTL without delays. Its probes take each of the ten domains'
# reset and clock at the reset synchronizer by their RTL names (ON_RTL), and every domain
# must hold its reset for 2 to 3 of its own edges in both exits. The bad cases give the
# partition's synchronizers a single exit flip-flop, as a module of another name, and leave
# the top's as they are: both of them, where the harness stops after the core domains, and
# the stream domain's alone, which it reaches after the core domains have passed.
EXIT_DIR := $(TEST_DIR)/exit_probes
EXIT_HARNESS := tb/asrc_model_pkg.sv tb/asrc_delay_tb.sv

# $(call exit_run,RTL_DIR,OUT_DIR[,MORE_SOURCES])
define exit_run
	rm -rf $(2) && mkdir -p $(2)
	{ printf '%s\n' $(SIM_MEMORIES) $(3); $(call design_sources,$(1)); printf '%s\n' $(EXIT_HARNESS); } \
	  > $(2)/sources.f
	start=$$(date +%s); \
	  $(call simulate_netlist,asrc_delay_tb,$(2)/sources.f,+define+ON_RTL +trace=$(2)/trace.txt,$(2)/sim.log) \
	  || echo "simulator exit $$?"; \
	  echo "exit run: $$(( $$(date +%s) - start )) s"
endef

exit-probes:
	$(call exit_run,rtl,$(EXIT_DIR)/rtl)
	python3 scripts/exit_probes.py $(EXIT_DIR)/rtl/sim.log

# $(call short_exit,NAME,INSTANCES,COUNT,DOMAIN), with the synchronizers' instance names as a pattern
define short_exit
	rm -rf $(EXIT_DIR)/$(1)_rtl && mkdir -p $(EXIT_DIR)
	cp -r rtl $(EXIT_DIR)/$(1)_rtl
	sed -e 's/^module asrc_reset_sync #(/module asrc_reset_sync_short #(/' \
	    -e 's/(stage2 & exit_stage2);$$/(stage2 \& exit_stage1);/' \
	    rtl/asrc_reset_sync.sv > $(EXIT_DIR)/$(1)_rtl/asrc_reset_sync_short.sv
	test $$(grep -c '^module asrc_reset_sync_short #(\|(stage2 & exit_stage1);' \
	  $(EXIT_DIR)/$(1)_rtl/asrc_reset_sync_short.sv) -eq 2
	sed -e '/^  asrc_reset_sync $(2) ($$/s/^  asrc_reset_sync /  asrc_reset_sync_short /' \
	    -e '/^  asrc_reset_sync #($$/{N;N;/) $(2) ($$/s/^  asrc_reset_sync #(/  asrc_reset_sync_short #(/}' \
	    rtl/asrc_port.sv > $(EXIT_DIR)/$(1)_rtl/asrc_port.sv
	test $$(grep -c '^  asrc_reset_sync_short' $(EXIT_DIR)/$(1)_rtl/asrc_port.sv) -eq $(3)
	$(call exit_run,$(EXIT_DIR)/$(1)_rtl,$(EXIT_DIR)/$(1),$(EXIT_DIR)/$(1)_rtl/asrc_reset_sync_short.sv)
	if python3 scripts/exit_probes.py $(EXIT_DIR)/$(1)/sim.log > $(EXIT_DIR)/$(1)/result.txt; then \
	  cat $(EXIT_DIR)/$(1)/result.txt; echo "the exit check passed a partition exit one edge short"; exit 1; \
	fi
	cat $(EXIT_DIR)/$(1)/result.txt
	grep -q '^FAIL stages 1, $(4): 1 edges, expected 2 to 3$$' $(EXIT_DIR)/$(1)/result.txt
	grep -q '^top core  *2 edges' $(EXIT_DIR)/$(1)/result.txt
	grep -q '^top AXI  *2 edges' $(EXIT_DIR)/$(1)/result.txt
endef

exit-probes-bad:
	$(call short_exit,short,u_\(core\|stream\)_reset,2,u_port0 core)
	$(call short_exit,short_stream,u_stream_reset,1,u_port0 stream)

# CLOCK GATE EDGES
# The top-level testbench runs unchanged with a probe bound into every clock gate, which counts
# its gated edges (E), and with the rows of the gate table bound into the modules that hold
# the gates. A row counts the cycles of its load condition (R) and the edges after which a
# register of its group changed (C). The run coef is added to the workload, reset and BIST
# runs, because it alone disables a port in the middle of a pass, whose frame must still be
# loaded. Each row of the fault table plants one fault in a copy of the RTL with its sed
# expression, and the check must fail on its runs with the expected message. A copy of the
# gate table without a gate's row, with a capture register's delay moved and with a row for
# a missing gate must fail as well.
GATE_DIR := $(TEST_DIR)/gate_edges
GATE_TABLE := tests/cases/clock_gates.tsv
GATE_FAULTS := tests/cases/clock_gate_faults.tsv
GATE_RUNS := workload reset_core reset_axi reset_stream bist coef
GATE_CHECKER := tb/asrc_gate_edges.sv

# $(call gate_runs,SOURCE_LIST,OUT_DIR,RUNS[,TABLE]), one shell line, so that a loop can hold it
define gate_runs
	python3 scripts/gate_edges.py rows $(or $(4),$(GATE_TABLE)) $(1) $(2)/gate_rows.sv && \
	{ cat $(1); printf '%s\n' $(GATE_CHECKER) $(2)/gate_rows.sv; } > $(2)/gate_sources.f && \
	for run in $(3); do \
	  start=$$(date +%s); \
	  $(call simulate,$(2)/gate_sources.f,$(SIM_FAULT_MEMORIES),+test=$$run $(SIM_PERIOD),$(2)/$$run.log) \
	    || echo "$$run: simulator exit $$?"; \
	  echo "$$run: $$(( $$(date +%s) - start )) s"; \
	done
endef

gate-edges: SIM_DIR = $(GATE_DIR)/rtl

# The configuration testbench runs with the same rows, because it alone changes a select
# without its gain and writes every port register.
gate-edges:
	rm -rf $(SIM_DIR)
	$(write_sources)
	$(call gate_runs,$(SIM_SOURCES),$(SIM_DIR),$(GATE_RUNS))
	{ printf '%s\n' $(SIM_MEMORIES); $(call design_sources,rtl); \
	  printf '%s\n' $(CONFIG_BENCH) $(GATE_CHECKER) $(SIM_DIR)/gate_rows.sv; } > $(SIM_DIR)/config_sources.f
	start=$$(date +%s); \
	  $(call simulate_netlist,asrc_config_tb,$(SIM_DIR)/config_sources.f,,$(SIM_DIR)/config.log) \
	  || echo "config: simulator exit $$?"; \
	  echo "config: $$(( $$(date +%s) - start )) s"
	python3 scripts/gate_edges.py summary --bench $(foreach run,$(GATE_RUNS) config,$(SIM_DIR)/$(run).log) \
	  > $(SIM_DIR)/summary.txt; status=$$?; cat $(SIM_DIR)/summary.txt; exit $$status

gate-edges-bad: SIM_DIR = $(GATE_DIR)/faults

gate-edges-bad:
	rm -rf $(SIM_DIR)
	$(write_sources)
	tail -n +2 $(GATE_FAULTS) | while IFS="$$(printf '\t')" read -r name file expression runs expected; do \
	  dir=$(GATE_DIR)/faults/$$name; \
	  mkdir -p $$dir && cp -r rtl $$dir/rtl || exit 1; \
	  sed -e "$$expression" rtl/$$file > $$dir/rtl/$$file; \
	  if cmp -s rtl/$$file $$dir/rtl/$$file; then echo "$$name: the expression changes nothing in $$file"; exit 1; fi; \
	  sed "s|^rtl/|$$dir/rtl/|" $(SIM_SOURCES) > $$dir/sources.f; \
	  $(call gate_runs,$$dir/sources.f,$$dir,$$runs) || exit 1; \
	  if python3 scripts/gate_edges.py summary $$(for run in $$runs; do echo $$dir/$$run.log; done) \
	      > $$dir/summary.txt; then \
	    echo "$$name: the gate check passed"; exit 1; \
	  fi; \
	  echo "$$name:"; grep -E "^FAIL .*$$expected" $$dir/summary.txt \
	    || { cat $$dir/summary.txt; echo "$$name: no failure matches $$expected"; exit 1; }; \
	done
	mkdir -p $(GATE_DIR)/faults/table
	sed -e '2d' -e '/^asrc_port\tg_capture_gate\[0\]/s/\t1\t/\t0\t/' $(GATE_TABLE) > $(GATE_DIR)/faults/table/clock_gates.tsv
	test "$$(awk -F '\t' '$$2 == "g_capture_gate[0].u_gate" { print $$4 }' $(GATE_DIR)/faults/table/clock_gates.tsv)" = 0
	printf '%s\t' asrc_port u_spare_gate core_reset_n 0 "1'b0" >> $(GATE_DIR)/faults/table/clock_gates.tsv
	echo out_valid >> $(GATE_DIR)/faults/table/clock_gates.tsv
	$(call gate_runs,$(SIM_SOURCES),$(GATE_DIR)/faults/table,workload,$(GATE_DIR)/faults/table/clock_gates.tsv)
	if python3 scripts/gate_edges.py summary $(GATE_DIR)/faults/table/workload.log > $(GATE_DIR)/faults/table/summary.txt; then \
	  echo "the gate check passed a table without a gate's row"; exit 1; \
	fi
	echo "table without its first row, with a capture register's delay of 0 and a row for a missing gate:"
	grep '^FAIL workload: u_port0.u_history.g_slot\[0\].u_gate no table row$$' $(GATE_DIR)/faults/table/summary.txt
	grep '^FAIL workload: u_port0.g_capture_gate\[0\].u_gate edges out of step' $(GATE_DIR)/faults/table/summary.txt
	grep "^FAIL workload: the row names no gate: row $$(tail -n +2 $(GATE_TABLE) | grep -c .), asrc_port u_spare_gate" \
	  $(GATE_DIR)/faults/table/summary.txt

# CONFIGURATION COPIES AFTER ONE RESET ALONE
# The testbench's runs reset_axi and reset_core show design review case P3, with no write
# between the reset and the frames that are checked. The bad case takes settle off the
# copies' gate enable in a copy of the RTL, so that the copies load only after a write
# commit and neither in a reset nor in the two cycles after it. Both runs must fail: the
# ports run on after an AXI reset alone, and stay stopped after a core reset alone until the
# watchdog ends the run.
RESET_DIR := $(TEST_DIR)/reset_alone

reset-alone-bad: SIM_DIR = $(RESET_DIR)
reset-alone-bad: SIM_RTL_DIR = $(RESET_DIR)/rtl

reset-alone-bad:
	rm -rf $(RESET_DIR) && mkdir -p $(RESET_DIR)
	cp -r rtl $(SIM_RTL_DIR)
	sed -e 's/^  assign config_load   = commit_seen || !settle\[1\];$$/  assign config_load   = commit_seen;/' \
	    rtl/asrc_regs.sv > $(SIM_RTL_DIR)/asrc_regs.sv
	test $$(grep -c '^  assign config_load   = commit_seen;$$' $(SIM_RTL_DIR)/asrc_regs.sv) -eq 1
	$(write_sources)
	for run in reset_axi reset_core; do \
	  start=$$(date +%s); \
	  $(call simulate,$(SIM_SOURCES),$(SIM_FAULT_MEMORIES),+test=$$run $(SIM_PERIOD),$(RESET_DIR)/$$run.log) \
	    || echo "$$run: simulator exit $$?"; \
	  echo "$$run: $$(( $$(date +%s) - start )) s"; $(call bench_summary,$(RESET_DIR)/$$run.log); \
	  if $(call bench_passed,$(RESET_DIR)/$$run.log); then \
	    echo "$$run passed with copies that load only on a write"; exit 1; \
	  fi; \
	done
	grep -q '^MISMATCH .*port [0-3]: frame at edge [0-9]* for an instant at edge [0-9]* that must not be used' \
	  $(RESET_DIR)/reset_axi.log
	grep -q '^MISMATCH .*watchdog expired' $(RESET_DIR)/reset_core.log

# BIST PIN START AFTER LONG IDLE AND RETURN TO FUNCTION
# The BIST idle testbench starts two BIST runs from the pin, each after 8,000 cycles with no
# transfer, no frame and every port disabled. The first pin stays high through its run and
# falls while the block is idle. Then every coefficient word of every port is read back after
# a load, and traffic must pass the source through each port's select and gain again. The
# bad cases plant a gate fault in a copy of the RTL: a gate on the start detector, open only
# while a run, a port or a frame is active, and the collar's gate without its BIST-select
# term, which leaves the macros on their BIST port.
BIST_IDLE_DIR := $(TEST_DIR)/bist_idle
BIST_IDLE_BENCH := tb/asrc_model_pkg.sv tb/asrc_bist_idle_tb.sv

# $(call bench_run,TOP,BENCH,NAME,RESULT_PATTERN,RESULT_LINES,RTL_DIR,OUT_DIR)
define bench_run
	mkdir -p $(7)
	{ printf '%s\n' $(SIM_MEMORIES); $(call design_sources,$(6)); printf '%s\n' $(2); } \
	  > $(7)/sources.f
	start=$$(date +%s); \
	  $(call simulate_netlist,$(1),$(7)/sources.f,,$(7)/sim.log) || echo "simulator exit $$?"; \
	  echo "$(3) run: $$(( $$(date +%s) - start )) s"
	grep -h '$(4)' $(7)/sim.log | head -n $(5)
endef

# $(call bench_fault,RUN,OUT_DIR,FILE,SED_OPTIONS,FAULT_PATTERN,FAULT_COUNT,FAIL_PATTERN)
define bench_fault
	cp -r rtl $(2)/rtl
	sed $(4) rtl/$(3) > $(2)/rtl/$(3)
	test $$(grep -c '$(5)' $(2)/rtl/$(3)) -eq $(6)
	$(call $(1),$(2)/rtl,$(2))
	! $(call bench_passed,$(2)/sim.log)
	grep -q '$(7)' $(2)/sim.log
endef

# $(call bist_idle_run,RTL_DIR,OUT_DIR)
bist_idle_run = $(call bench_run,asrc_bist_idle_tb,$(BIST_IDLE_BENCH),BIST idle,^MISMATCH\|^BIST run\|^traffic\|^BENCH,24,$(1),$(2))

bist-idle:
	rm -rf $(BIST_IDLE_DIR)/rtl
	$(call bist_idle_run,rtl,$(BIST_IDLE_DIR)/rtl)
	$(call bench_passed,$(BIST_IDLE_DIR)/rtl/sim.log)

# Start detector behind a gate
DETECTOR_SED := -e '/^      start_seen <= /d' \
	-e '/^  assign hold    = busy || accept;$$/r tests/cases/bist_idle/detector_gate.sv'
DETECTOR_FAULT := start_seen <= \|u_detector_gate
DETECTOR_FAIL := ^MISMATCH .*BIST run 2: pin start after [0-9]* idle cycles not accepted

# Collar gate without its BIST-select term
COLLAR_SED := -e 's/^  assign collar_load = mbist_en || run || bist_en || changed;$$/  assign collar_load = mbist_en || run || changed;/'
COLLAR_FAULT := ^  assign collar_load = mbist_en || run || changed;$$
COLLAR_FAIL := ^MISMATCH .*port [0-3]: 1024 coefficient words read back wrong

bist-idle-bad:
	rm -rf $(BIST_IDLE_DIR)/detector $(BIST_IDLE_DIR)/collar
	mkdir -p $(BIST_IDLE_DIR)/detector $(BIST_IDLE_DIR)/collar
	$(call bench_fault,bist_idle_run,$(BIST_IDLE_DIR)/detector,asrc_mbist.sv,$(DETECTOR_SED),$(DETECTOR_FAULT),3,$(DETECTOR_FAIL))
	$(call bench_fault,bist_idle_run,$(BIST_IDLE_DIR)/collar,asrc_bist_port.sv,$(COLLAR_SED),$(COLLAR_FAULT),1,$(COLLAR_FAIL))

# CONFIGURATION AT THE PARTITION PINS
# The configuration testbench writes every port register of every port, and checks after
# every core edge that each partition's configuration pins show the copies as the register
# file's writes give them, and that the frames follow their selects, gains, N, latency and
# rate. The bad cases are two mutants that sign-off's mutation check leaves: channel 5's
# select compare at the partition's configuration gate inverted, and bit 17 of port 3's
# select copy stuck at 0. Each is planted in a copy of the RTL and must fail.
CONFIG_DIR := $(TEST_DIR)/config_follow
CONFIG_BENCH := tb/asrc_model_pkg.sv tb/asrc_config_tb.sv

# $(call config_run,RTL_DIR,OUT_DIR)
config_run = $(call bench_run,asrc_config_tb,$(CONFIG_BENCH),configuration,^MISMATCH\|^phase\|^pins\|^BENCH,40,$(1),$(2))

config-follow:
	rm -rf $(CONFIG_DIR)/rtl
	$(call config_run,rtl,$(CONFIG_DIR)/rtl)
	$(call bench_passed,$(CONFIG_DIR)/rtl/sim.log)

# Channel 5's select compare inverted
SELECT_COMPARE_SED := -e 's/^    assign channel_load = cfg_select\[4\*channel +: 4\] != channel_select$$/    assign channel_load = (cfg_select[4*channel +: 4] != channel_select) ^ (channel == 5)/'
SELECT_COMPARE_FAULT := (channel == 5)
SELECT_COMPARE_FAIL := ^MISMATCH .*port [0-3]: frame at edge [0-9]*, channel 5[ ]

# Bit 17 of port 3's select copy stuck at 0
SELECT_BIT_SED := -e 's/^        cfg_select\[4\*j +: 4\]  <= channel\[j\]\[19:16\];$$/        cfg_select[4*j +: 4]  <= channel[j][19:16] \& ~((PORT == 3 \&\& j == 4) ? 2 : 0);/'
SELECT_BIT_FAULT := PORT == 3 && j == 4
SELECT_BIT_FAIL := ^MISMATCH .*port 3: cfg_select is[ ]

config-follow-bad:
	rm -rf $(CONFIG_DIR)/select_compare $(CONFIG_DIR)/select_bit
	mkdir -p $(CONFIG_DIR)/select_compare $(CONFIG_DIR)/select_bit
	$(call bench_fault,config_run,$(CONFIG_DIR)/select_compare,asrc_port.sv,$(SELECT_COMPARE_SED),$(SELECT_COMPARE_FAULT),1,$(SELECT_COMPARE_FAIL))
	$(call bench_fault,config_run,$(CONFIG_DIR)/select_bit,asrc_cfg_slice.sv,$(SELECT_BIT_SED),$(SELECT_BIT_FAULT),1,$(SELECT_BIT_FAIL))

# BIST AGAINST CELLS STUCK AT EITHER VALUE
# The testbench's BIST run goes with one cell stuck at 0 and then at 1 in each instance of the
# BIST fault test, and each run must set that instance's BIST_FAIL bit alone. The march
# writes and compares both backgrounds, so a collar that loses one of them misses every cell
# stuck at the other value. The bad case is a copy of the RTL whose collar holds the
# background register at 0: the runs at 0 must fail on the flags and those at 1 pass.
STUCK_DIR := $(TEST_DIR)/bist_stuck_cells

# $(call stuck_cells,RESULT), one shell line that writes the result lines to RESULT
define stuck_cells
	( status=0; \
	for macro in $(STUCK_MACROS); do \
	  flag=$$($(call bist_flag,$$macro)); \
	  test "$$(echo $$flag | wc -w)" -eq 1 || { echo "FAIL the BIST_FAIL table lists $$macro $$(echo $$flag | wc -w) times"; exit 1; }; \
	  for value in 0 1; do \
	    log=$(SIM_DIR)/$$macro.$$value.log; start=$$(date +%s); \
	    $(call simulate,$(SIM_SOURCES),$(SIM_STUCK_MEMORIES),+test=bist +expect_fail=$$flag +stuck_macro=$$macro +stuck_value=$$value $(SIM_PERIOD),$$log); \
	    seconds=$$(( $$(date +%s) - start )); \
	    if [ "$$(grep -c "^STUCK .*$$macro\..* at $$value$$" $$log)" -ne 1 ]; then \
	      echo "FAIL $$macro stuck at $$value: the fault is not in exactly one memory"; status=1; \
	    elif $(call bench_passed,$$log); then \
	      echo "PASS $$macro stuck at $$value: BIST_FAIL bit $$flag alone, $$seconds s"; \
	    else \
	      echo "FAIL $$macro stuck at $$value: $$(grep -m 1 '^MISMATCH\|^BENCH' $$log || tail -n 1 $$log)"; status=1; \
	    fi; \
	  done; \
	done; exit $$status ) > $(1)
endef

bist-stuck-cells: SIM_DIR = $(STUCK_DIR)/rtl

bist-stuck-cells:
	rm -rf $(SIM_DIR)
	$(write_sources)
	$(call stuck_cells,$(SIM_DIR)/result.txt); status=$$?; cat $(SIM_DIR)/result.txt; exit $$status

bist-stuck-cells-bad: SIM_DIR = $(STUCK_DIR)/background
bist-stuck-cells-bad: SIM_RTL_DIR = $(STUCK_DIR)/background/rtl

bist-stuck-cells-bad:
	rm -rf $(SIM_DIR) && mkdir -p $(SIM_DIR)
	cp -r rtl $(SIM_RTL_DIR)
	sed -e "s/^      data <= mbist_data;$$/      data <= 1'b0;/" rtl/asrc_bist_port.sv > $(SIM_RTL_DIR)/asrc_bist_port.sv
	test "$$(diff rtl/asrc_bist_port.sv $(SIM_RTL_DIR)/asrc_bist_port.sv | grep -c '^>')" -eq 1
	! grep -q 'data <= mbist_data;' $(SIM_RTL_DIR)/asrc_bist_port.sv
	$(write_sources)
	if $(call stuck_cells,$(SIM_DIR)/result.txt); then \
	  cat $(SIM_DIR)/result.txt; echo "the BIST check passed a collar without the background of ones"; exit 1; \
	fi
	cat $(SIM_DIR)/result.txt
	test "$$(grep -c '^FAIL u_port[0-3]\.u_[a-z0-9_]* stuck at 0: ' $(SIM_DIR)/result.txt)" -eq 3
	test "$$(grep -c '^PASS u_port[0-3]\.u_[a-z0-9_]* stuck at 1: ' $(SIM_DIR)/result.txt)" -eq 3

# COEFFICIENT LOADS AGAINST FILTER READS AT THE PARTITION PINS
# The coefficient guard testbench runs traffic on every port with flat coefficients and
# forces each partition's coef_write pin high one cycle ahead of every coefficient read of
# its filter pass, with another word, at addresses that walk the window. No coefficient
# macro may be written in a cycle that reads it (design review case R1), the frames must
# pass the source through each port's select and gain, and every word must read back flat
# afterwards. The bad case is sign-off's mutant that drops the filter read from the even
# memory's write enable.
COEF_GUARD_DIR := $(TEST_DIR)/coef_guard
COEF_GUARD_BENCH := tb/asrc_model_pkg.sv tb/asrc_coef_guard_tb.sv

# $(call coef_guard_run,RTL_DIR,OUT_DIR)
coef_guard_run = $(call bench_run,asrc_coef_guard_tb,$(COEF_GUARD_BENCH),coefficient guard,^MISMATCH\|^traffic\|^read back\|^BENCH,16,$(1),$(2))

coef-load-guard:
	rm -rf $(COEF_GUARD_DIR)/rtl
	$(call coef_guard_run,rtl,$(COEF_GUARD_DIR)/rtl)
	$(call bench_passed,$(COEF_GUARD_DIR)/rtl/sim.log)

# Even write enable without its filter read term
EVEN_WRITE_SED := -e "s/^\(  assign coef_even_wen = coef_load && !coef_odd && \)!interp_coef_read;$$/\11'b1;/"
EVEN_WRITE_FAULT := coef_even_wen = coef_load && !coef_odd && 1.b1;$$
EVEN_WRITE_FAIL := ^MISMATCH .*port [0-3]: u_coef_even written in a cycle that reads it

coef-load-guard-bad:
	rm -rf $(COEF_GUARD_DIR)/even_write
	mkdir -p $(COEF_GUARD_DIR)/even_write
	$(call bench_fault,coef_guard_run,$(COEF_GUARD_DIR)/even_write,asrc_port.sv,$(EVEN_WRITE_SED),$(EVEN_WRITE_FAULT),1,$(EVEN_WRITE_FAIL))

# COEFFICIENT WRITES THROUGH A CORE RESET
# The coefficient reset testbench writes word 300 to every port while the core reset pin
# falls, so that the top's synchronized reset asserts 0 to 8 core edges after the write
# handshake, with the pin low for 10 or 4 cycles and the partitions' resets one edge ahead of
# the top's, aligned or one edge behind. The next transfer, a read of the word or a write of
# word 301, waits through the reset. A write answered OKAY must leave its word in all four
# ports and one answered SLVERR the old word, read back over AXI and from the memory models,
# and every transfer must be answered.
#
# The AXI reset cases follow. An owed write (offsets 3 to 6) meets an AXI reset at each of six
# AXI edges from the core reset's release, with the second write issued on an AXI edge or
# between two. Both pins also fall together after the handshake, and the AXI reset comes
# alone at each AXI edge from W to W+10. Word 0 and five other words hold values of their own
# in each port, and after every case no word of any port but 300 may have changed. Word 300
# must be new in all four ports where no AXI reset came before the second write reached the
# memories, old or new in each port otherwise, and the same in all four after an AXI reset
# alone. The master drops a transfer that the AXI reset cuts, and requests a read of the word
# in the first cycle after that reset ends.
#
# The bad cases are copies of the register file that never set the second write's strobe,
# with a cut window one edge short, which only a partition reset one edge ahead of the top's
# can show, and with the second write's strobe cleared by the core reset alone, which lets an
# AXI reset at its issue edge write zeros into word 0.
COEF_RESET_DIR := $(TEST_DIR)/coef_reset
COEF_RESET_BENCH := tb/asrc_model_pkg.sv tb/asrc_coef_reset_tb.sv

# $(call coef_reset_run,RTL_DIR,OUT_DIR)
coef_reset_run = $(call bench_run,asrc_coef_reset_tb,$(COEF_RESET_BENCH),coefficient reset,^case\|^summary\|^BENCH,280,$(1),$(2))

coef-write-reset:
	rm -rf $(COEF_RESET_DIR)/rtl
	$(call coef_reset_run,rtl,$(COEF_RESET_DIR)/rtl)
	$(call bench_passed,$(COEF_RESET_DIR)/rtl/sim.log)

# No second write
REPLAY_SED := -e 's/^\(      write_again <= \)write_replay ? \(coef_ctrl\[3:0\] : 4.b0000;\)$$/\11\x27b0 ? \2/'
REPLAY_FAULT := ^      write_again <= 1.b0 ? coef_ctrl\[3:0\] : 4.b0000;$$
REPLAY_FAIL := ^MISMATCH .*: port [0-3] memory holds 0x[0-9a-f]* after OKAY

# Cut window one edge short
WINDOW_SED := -e 's/^\(      if (!core_live && \)write_wait != 4.b0000) begin$$/\1(|write_wait[2:0])) begin/'
WINDOW_FAULT := ^      if (!core_live && (|write_wait\[2:0\])) begin$$
WINDOW_FAIL := ^MISMATCH .*offset 6, skew -1, pin low 10, then read: port [0-3] memory holds 0x[0-9a-f]* after OKAY

# Second write's strobe on the core reset alone, the third block on core_rst_n
AGAIN_SED := -e '/^  always_ff @(posedge core_clk or negedge ready_rst_n) begin$$/{N;N;/write_again <= 4.b0000;/s/ready_rst_n/core_rst_n/g}'
AGAIN_FAULT := ^  always_ff @(posedge core_clk or negedge core_rst_n) begin$$
AGAIN_FAIL := ^MISMATCH .*: port [0-3] word 0 changed from 0x[0-9a-f]* to 0x00000000

coef-write-reset-bad:
	rm -rf $(COEF_RESET_DIR)/no_replay $(COEF_RESET_DIR)/short_window $(COEF_RESET_DIR)/again_core_reset
	mkdir -p $(COEF_RESET_DIR)/no_replay $(COEF_RESET_DIR)/short_window $(COEF_RESET_DIR)/again_core_reset
	$(call bench_fault,coef_reset_run,$(COEF_RESET_DIR)/no_replay,asrc_regs.sv,$(REPLAY_SED),$(REPLAY_FAULT),1,$(REPLAY_FAIL))
	$(call bench_fault,coef_reset_run,$(COEF_RESET_DIR)/short_window,asrc_regs.sv,$(WINDOW_SED),$(WINDOW_FAULT),1,$(WINDOW_FAIL))
	$(call bench_fault,coef_reset_run,$(COEF_RESET_DIR)/again_core_reset,asrc_regs.sv,$(AGAIN_SED),$(AGAIN_FAULT),3,$(AGAIN_FAIL))
