# SOURCES
SIM_DIR ?= $(BUILD)/bench
SIM_RTL_DIR ?= rtl
SIM_SOURCES = $(SIM_DIR)/sources.f
SIM_MEMORIES = $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/verilog/$(macro).v)
SIM_STUCK_MEMORIES = tests/cases/stuck_bit/stuck_cell_memory.v \
	$(foreach macro,$(SRAM_MACROS),tests/cases/stuck_bit/$(macro).v)
# Sign-off's macro models, the kit's core behind our pins with the testbench's word faults
SIM_FAULT_MEMORIES = $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v tb/asrc_memory_fault.sv \
	$(foreach macro,$(SRAM_MACROS),tb/memories/$(macro).sv)
SIM_PERIOD = +period_ns=8.68

# Design and testbench sources in the order of design.json, the RTL taken from SIM_RTL_DIR.
write_sources = mkdir -p $(SIM_DIR) && python3 -c 'import json; design = json.load(open("design.json")); \
	print("\n".join(design["files"] + design["bench"]["files"]))' | sed 's|^rtl/|$(SIM_RTL_DIR)/|' > $(SIM_SOURCES)

# The last line of a passing run is BENCH PASS.
bench_passed = tail -n 1 $(1) | grep -qx 'BENCH PASS'
bench_summary = grep -h '^MISMATCH\|^FIGURE\|^BENCH' $(1) | head -n 12

.PHONY: sim-four-state sim-four-state-netlist sim-four-state-netlist-bad test-bist-fault test-bist-fault-netlist \
	test-bist-fault-design

# FOUR-STATE RUNS
sim-four-state:
	$(write_sources)
	for test in workload reset_core tester; do \
	  log=$(SIM_DIR)/four_state_$$test.log; \
	  $(call simulate,$(SIM_SOURCES),$(SIM_FAULT_MEMORIES),+test=$$test $(SIM_PERIOD),$$log); \
	  echo "$$test:"; $(call bench_summary,$$log); \
	  $(call bench_passed,$$log) || exit 1; \
	done

# BIST FAULT
# Each memory kind has a model with one stuck cell, which is faulty only in the instance named
# by +stuck_macro. A run must then set exactly the flag that the BIST_FAIL table of the
# interface specification lists for that instance. The kit's model has no fault, so the first
# expectation must fail there, and it must fail on the flag.
STUCK_MACROS := u_port0.u_stamp u_port1.u_coef_odd u_port3.u_hist1

# Added to every run, such as +signoff_mutant=N for the mutant design of sign-off.
FAULT_PLUSARGS ?=

# $(call bist_flag,INSTANCE) prints the instance's BIST_FAIL bit, once for each table row.
bist_flag = sed -e 's/`//g' doc/interface.rst | awk '$$1 ~ /^[0-9]+$$/ && $$3 == "'$(1)'" { print $$1 }'

# $(call bist_fault,SOURCE_LIST,OUT_DIR)
define bist_fault
	failed=""; \
	for macro in $(STUCK_MACROS); do \
	  flag=$$($(call bist_flag,$$macro)); \
	  test "$$(echo $$flag | wc -w)" -eq 1 \
	    || { echo "the BIST_FAIL table lists $$macro $$(echo $$flag | wc -w) times"; exit 1; }; \
	  log=$(2)/bist_stuck_$$macro.log; start=$$(date +%s); \
	  $(call simulate,$(1),$(SIM_STUCK_MEMORIES),+test=bist +expect_fail=$$flag +stuck_macro=$$macro $(FAULT_PLUSARGS) $(SIM_PERIOD),$$log); \
	  echo "$$macro, BIST_FAIL bit $$flag, stuck-cell model: $$(( $$(date +%s) - start )) s"; \
	  grep '^STUCK' $$log; \
	  $(call bench_summary,$$log); \
	  if [ "$$(grep -c '^STUCK' $$log)" -ne 1 ]; then \
	    echo "the fault is not in exactly one memory"; failed="$$failed $$macro"; \
	  elif ! $(call bench_passed,$$log); then \
	    failed="$$failed $$macro"; \
	  fi; \
	done; \
	test -z "$$failed" || { echo "failed:$$failed"; exit 1; }
	flag=$$($(call bist_flag,$(firstword $(STUCK_MACROS)))); start=$$(date +%s); \
	  $(call simulate,$(1),$(SIM_MEMORIES),+test=bist +expect_fail=$$flag $(FAULT_PLUSARGS) $(SIM_PERIOD),$(2)/bist_kit.log); \
	  echo "kit model, BIST_FAIL bit $$flag expected: $$(( $$(date +%s) - start )) s"; \
	  $(call bench_summary,$(2)/bist_kit.log); \
	  if $(call bench_passed,$(2)/bist_kit.log); then \
	    echo "the kit's memory model passed with a fail flag expected"; exit 1; \
	  fi; \
	  grep -q '^BENCH FAIL' $(2)/bist_kit.log && grep -q '^MISMATCH.*read of 0x0028' $(2)/bist_kit.log
endef

test-bist-fault:
	$(write_sources)
	$(call bist_fault,$(SIM_SOURCES),$(SIM_DIR))

# BIST FAULT ON THE NETLISTS
# The bench runs on the top's routed netlist with the partition's in all four places. Both
# are copied first, because a layout or sign-off run may rewrite them.
NETLIST_SIM_DIR ?= $(SIM_DIR)/netlist$(TOP_SUFFIX)

own-checks: test-bist-fault-netlist

# $(call netlist_sources,DIR[,TOP_NETLIST])
define netlist_sources
	rm -rf $(1) && mkdir -p $(1)
	cp $(or $(2),$(TOP_DIR)/final.v) $(1)/top.v
	cp $(PORT_DIR)/final.v $(1)/port.v
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))' \
	  > $(1)/sources.f
	printf '%s\n' $(1)/top.v $(1)/port.v >> $(1)/sources.f
endef

test-bist-fault-netlist:
	$(call netlist_sources,$(NETLIST_SIM_DIR))
	$(call bist_fault,$(NETLIST_SIM_DIR)/sources.f,$(NETLIST_SIM_DIR))

# FOUR-STATE RUNS ON THE NETLISTS
# The runs of sim-four-state on the final netlists, from X, so that a control output left
# unknown after reset by the layout (a register without its reset, a cut net) shows. The bad
# case cuts the net from up_ready's driver to its port in a copy of the top's netlist.
FOUR_STATE_DIR ?= $(SIM_DIR)/four_state$(TOP_SUFFIX)
FOUR_STATE_TESTS := workload reset_core tester

# $(call four_state_runs,SOURCE_LIST,OUT_DIR)
define four_state_runs
	status=0; \
	for test in $(FOUR_STATE_TESTS); do \
	  log=$(2)/$$test.log; start=$$(date +%s); \
	  $(call simulate,$(1),$(SIM_FAULT_MEMORIES),+test=$$test $(SIM_PERIOD),$$log); \
	  echo "$$test: $$(( $$(date +%s) - start )) s"; $(call bench_summary,$$log); \
	  $(call bench_passed,$$log) || status=1; \
	done; \
	exit $$status
endef

sim-four-state-netlist:
	$(call netlist_sources,$(FOUR_STATE_DIR))
	$(call four_state_runs,$(FOUR_STATE_DIR)/sources.f,$(FOUR_STATE_DIR))

sim-four-state-netlist-bad:
	mkdir -p $(FOUR_STATE_DIR)_bad
	sed -e 's/\.X(up_ready));/.X(up_ready_cut));/' $(TOP_DIR)/final.v > $(FOUR_STATE_DIR)_bad/cut_up_ready.v
	test $$(grep -c '\.X(up_ready_cut));' $(FOUR_STATE_DIR)_bad/cut_up_ready.v) -eq 1
	$(call netlist_sources,$(FOUR_STATE_DIR)_bad/run,$(FOUR_STATE_DIR)_bad/cut_up_ready.v)
	log=$(FOUR_STATE_DIR)_bad/run/reset_core.log; \
	  $(call simulate,$(FOUR_STATE_DIR)_bad/run/sources.f,$(SIM_FAULT_MEMORIES),+test=reset_core $(SIM_PERIOD),$$log); \
	  $(call bench_summary,$$log); \
	  if $(call bench_passed,$$log); then echo "the four-state run passed a top with up_ready cut"; exit 1; fi; \
	  grep -q '^MISMATCH.*unknown control output: up_ready' $$log

# BIST FAULT ON A DESIGN FILE
# FAULT_DESIGN is one Verilog file that holds the whole top, such as the flattened design of
# the mutant check. It is copied first, like the netlists.
FAULT_DESIGN ?=
FAULT_SIM_DIR ?= $(SIM_DIR)/design

test-bist-fault-design:
	test -f "$(FAULT_DESIGN)" || { echo "FAULT_DESIGN must name the design file"; exit 1; }
	rm -rf $(FAULT_SIM_DIR) && mkdir -p $(FAULT_SIM_DIR)
	cp $(FAULT_DESIGN) $(FAULT_SIM_DIR)/design.v
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))' \
	  > $(FAULT_SIM_DIR)/sources.f
	echo $(FAULT_SIM_DIR)/design.v >> $(FAULT_SIM_DIR)/sources.f
	$(call bist_fault,$(FAULT_SIM_DIR)/sources.f,$(FAULT_SIM_DIR))

# TOGGLE COVERAGE
# Every run of design.json, with the share of RTL bits that rose and fell under dut and under
# the first partition.
TOGGLE_DIR ?= $(BUILD)/toggle

.PHONY: toggle-coverage

toggle-coverage:
	python3 scripts/toggle_coverage.py $(TOGGLE_DIR) --jobs $(THREADS)
