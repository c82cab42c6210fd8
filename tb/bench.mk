# SOURCES
SIM_DIR ?= $(BUILD)/bench
SIM_RTL_DIR ?= rtl
SIM_SOURCES = $(SIM_DIR)/sources.f
SIM_MEMORIES = $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/verilog/$(macro).v)
SIM_STUCK_MEMORIES = $(filter-out %/RM_IHPSG13_1P_512x32_c2_bm_bist.v,$(SIM_MEMORIES)) \
	tests/cases/stuck_bit/RM_IHPSG13_1P_512x32_c2_bm_bist.v
SIM_PERIOD = +period_ns=8.68

# Design and testbench sources in the order of design.json, the RTL taken from SIM_RTL_DIR.
write_sources = mkdir -p $(SIM_DIR) && python3 -c 'import json; design = json.load(open("design.json")); \
	print("\n".join(design["files"] + design["bench"]["files"]))' | sed 's|^rtl/|$(SIM_RTL_DIR)/|' > $(SIM_SOURCES)

# The last line of a passing run is BENCH PASS.
bench_passed = tail -n 1 $(1) | grep -qx 'BENCH PASS'
bench_summary = grep -h '^MISMATCH\|^FIGURE\|^BENCH' $(1) | head -n 12

.PHONY: sim-four-state test-bist-fault test-bist-fault-netlist

# FOUR-STATE RUNS
sim-four-state:
	$(write_sources)
	for test in workload reset_core; do \
	  log=$(SIM_DIR)/four_state_$$test.log; \
	  $(call simulate,$(SIM_SOURCES),$(SIM_MEMORIES),+test=$$test $(SIM_PERIOD),$$log); \
	  echo "$$test:"; $(call bench_summary,$$log); \
	  $(call bench_passed,$$log) || exit 1; \
	done

# BIST FAULT
# The stuck-bit model must set exactly the flag that the BIST_FAIL table of the interface
# specification lists for STUCK_MACRO. The kit's model has no fault, so the same expectation
# must fail there, and it must fail on the flag.
STUCK_MACRO := u_port1.u_coef_odd

# $(call bist_fault,SOURCE_LIST,OUT_DIR)
define bist_fault
	sed -e 's/`//g' doc/interface.rst | awk '$$1 ~ /^[0-9]+$$/ && $$3 == "$(STUCK_MACRO)" { print $$1 }' > $(2)/bist_flag.txt
	test "$$(wc -l < $(2)/bist_flag.txt)" -eq 1 \
	  || { echo "the BIST_FAIL table lists $(STUCK_MACRO) $$(wc -l < $(2)/bist_flag.txt) times"; exit 1; }
	@echo "$(STUCK_MACRO) is BIST_FAIL bit $$(cat $(2)/bist_flag.txt)"
	flag=$$(cat $(2)/bist_flag.txt); start=$$(date +%s); \
	  $(call simulate,$(1),$(SIM_STUCK_MEMORIES),+test=bist +expect_fail=$$flag +stuck_macro=$(STUCK_MACRO) $(SIM_PERIOD),$(2)/bist_stuck.log); \
	  echo "stuck-bit model: $$(( $$(date +%s) - start )) s"; \
	  $(call bench_summary,$(2)/bist_stuck.log); \
	  $(call bench_passed,$(2)/bist_stuck.log)
	flag=$$(cat $(2)/bist_flag.txt); start=$$(date +%s); \
	  $(call simulate,$(1),$(SIM_MEMORIES),+test=bist +expect_fail=$$flag $(SIM_PERIOD),$(2)/bist_kit.log); \
	  echo "kit model: $$(( $$(date +%s) - start )) s"; \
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
NETLIST_SIM_DIR ?= $(SIM_DIR)/netlist

own-checks: test-bist-fault-netlist

test-bist-fault-netlist:
	rm -rf $(NETLIST_SIM_DIR) && mkdir -p $(NETLIST_SIM_DIR)
	cp $(TOP_DIR)/final.v $(NETLIST_SIM_DIR)/top.v
	cp $(PORT_DIR)/final.v $(NETLIST_SIM_DIR)/port.v
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))' \
	  > $(NETLIST_SIM_DIR)/sources.f
	printf '%s\n' $(NETLIST_SIM_DIR)/top.v $(NETLIST_SIM_DIR)/port.v >> $(NETLIST_SIM_DIR)/sources.f
	$(call bist_fault,$(NETLIST_SIM_DIR)/sources.f,$(NETLIST_SIM_DIR))
