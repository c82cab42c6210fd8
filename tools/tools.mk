# SETTINGS
THREADS ?= 4
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIBS := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

# SYNTHESIS
# $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR[,BLACK_BOXES,BLOCK_LIBS])
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) "$(5)" "$(6)" > $(4)/synth.log 2>&1 \
	|| { tail -n 30 $(4)/synth.log; exit 1; }

# LAYOUT
# $(call layout,SCRIPT,LOG); the script reads NETLIST, SDC and RESULTS from the environment.
layout = LAYOUT_HOOKS=tools/layout_hooks.tcl laypnr -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -n 40 $(2); exit 1; }

# EQUIVALENCE
# The checker refuses paths through links, so it runs in the real folder with its inputs one
# folder below. Scan is compared in functional mode: scan_en held at 0 and the scan outputs
# taken off both designs.
# Hardened partitions stay black boxes in both designs and are compared at their pins.
# $(call equivalence,TOP,RTL_FILES,NETLIST,STAGES_DIR,WORK_DIR,CLOCKS,SCAN_OUTPUTS[,BLACK_BOXES])
define equivalence
	rm -rf $(5) && mkdir -p $(5)/in
	gatesyn ref --top $(1) --lib $(SLOW_LIB) $(addprefix --lib ,$(SRAM_SLOW_LIBS)) $(addprefix --blackbox ,$(8)) \
	  --remove-port $(7) --findings $(5)/in/findings.txt -o $(5)/in/ref.v $(2) > $(5)/ref.log 2>&1 \
	  || { tail -n 20 $(5)/ref.log; exit 1; }
	sed -e 's/\b$(7),//; s/^\(\s*\)output\(\s*\[[0-9:]*\]\s*$(7);\)/\1wire\2/' $(3) > $(5)/in/net.v
	cp -r $(4) $(5)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIB) $(SRAM_SLOW_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(6),'$(clock)'))]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1500" \
	  "report_json: report.json" > $(5)/job.yaml
	cd $(5) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -n 15 eqcheck.log; exit $$status
endef

comma := ,
space := $(empty) $(empty)

# SIMULATION
# Four-state runs of the testbench, from X, with the kit's cell models as a library and its
# memory models in their functional form.
# $(call simulate,SOURCE_LIST,MEMORY_MODELS,PLUSARGS,LOG)
CELL_MODEL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
simulate = poppy sim +define+FUNCTIONAL $(2) -f $(1) -v $(CELL_MODEL_DIR)/sg13g2_udp.v \
	-v $(CELL_MODEL_DIR)/sg13g2_stdcell.v --top asrc_tb --timescale 1ns/1ps --seed 1 \
	--threads 1 --build-threads $(THREADS) $(3) > $(4) 2>&1

# TOOL VERSIONS
tools-check:
	@gatesyn --version | head -n 1
	@laypnr -version | head -n 1
	@poppy --version | head -n 1
	@eqcheck --version | head -n 1

# OWN CHECKS
# Four-state run of a gate-level netlist from X, with the kit's cell models without their
# timing and the memory models in their functional form.
# $(call simulate_netlist,TOP,SOURCE_LIST,OPTIONS,LOG)
simulate_netlist = poppy sim +define+FUNCTIONAL -nospecify -f $(2) -v $(CELL_MODEL_DIR)/sg13g2_udp.v \
	-v $(CELL_MODEL_DIR)/sg13g2_stdcell.v --top $(1) --timescale 1ns/1ps --seed 1 --threads 1 \
	--build-threads $(THREADS) $(3) > $(4) 2>&1
