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

.PHONY: sim-four-state test-bist-fault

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
# The stuck-bit model must set exactly flag 8 (port 1, u_coef_odd). The kit's model has no
# fault, so the same expectation must fail there, and it must fail on the flag.
test-bist-fault:
	$(write_sources)
	$(call simulate,$(SIM_SOURCES),$(SIM_STUCK_MEMORIES),+test=bist +expect_fail=8 +stuck_macro=u_port1.u_coef_odd $(SIM_PERIOD),$(SIM_DIR)/bist_stuck.log); \
	  $(call bench_summary,$(SIM_DIR)/bist_stuck.log); \
	  $(call bench_passed,$(SIM_DIR)/bist_stuck.log)
	$(call simulate,$(SIM_SOURCES),$(SIM_MEMORIES),+test=bist +expect_fail=8 $(SIM_PERIOD),$(SIM_DIR)/bist_kit.log); \
	  $(call bench_summary,$(SIM_DIR)/bist_kit.log); \
	  if $(call bench_passed,$(SIM_DIR)/bist_kit.log); then \
	    echo "the kit's memory model passed with a fail flag expected"; exit 1; \
	  fi; \
	  grep -q '^BENCH FAIL' $(SIM_DIR)/bist_kit.log && grep -q '^MISMATCH.*read of 0x0028' $(SIM_DIR)/bist_kit.log
