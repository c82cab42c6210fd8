.PHONY: own-checks own-checks-bad own-checks-top own-checks-top-bad own-checks-2x2 own-checks-bad-2x2 \
	flat-timing flat-timing-bad clock-arrival clock-arrival-bad scan-shift scan-shift-port scan-shift-top \
	scan-shift-bad scan-shift-top-bad timebase-latency timebase-latency-bad ir-per-macro ir-per-macro-bad \
	spare-cells spare-cells-port spare-cells-top spare-cells-bad spare-cells-top-bad

# INPUTS
# The checks read the netlists and parasitics of a sign-off run: the whole run's copy, or
# else that of the slack run between layouts. Until the top has one, its placed database
# stands in, with a netlist and estimated wires written from it. Each check first copies its
# inputs, because a layout or sign-off run may rewrite them while it works.
CHECK_DIR := $(BUILD)/checks$(TOP_SUFFIX)
CORNERS := slow_1p08V_125C fast_1p32V_m40C
signed = $(patsubst %/layout/final.v,%,$(firstword $(wildcard $(BUILD)/signoff/$(1)/layout/final.v \
	$(BUILD)/signoff/$(1).slack/layout/final.v)))
PORT_SIGNED := $(or $(call signed,$(PORT)),$(BUILD)/signoff/$(PORT))
TOP_ROUTED := $(call signed,$(TOP_LEVEL))

# $(call snapshot,DIR[,PARASITICS])
define snapshot
	rm -rf $(1) && mkdir -p $(1)
	cp $(PORT_SIGNED)/layout/final.v $(1)/port.v
	$(if $(TOP_ROUTED),cp $(TOP_ROUTED)/layout/final.v $(1)/top.v,TOP_DB=$(TOP_DIR)/3_place.odb RESULTS=$(1) \
	  $(TOP_CHECK_ENV) $(call layout,scripts/top_estimate.tcl,$(1)/top_estimate.log))
	$(if $(2),for corner in $(CORNERS); do \
	  cp $(PORT_SIGNED)/parasitics/$$corner.spef $(1)/port_$$corner.spef || exit 1; \
	  cp $(if $(TOP_ROUTED),$(TOP_ROUTED)/parasitics/$$corner.spef,$(1)/top.spef) $(1)/top_$$corner.spef || exit 1; \
	done)
	@printf '%s\n' "INPUTS partition $(PORT_SIGNED)/layout/final.v (routed)" \
	  "INPUTS top $(if $(TOP_ROUTED),$(TOP_ROUTED)/layout/final.v (routed),$(TOP_DIR)/3_place.odb (placed$(if $(2), with estimated wires)))" \
	  | tee $(1)/sources.txt
endef

own-checks: flat-timing clock-arrival scan-shift timebase-latency ir-per-macro spare-cells

own-checks-bad: flat-timing-bad clock-arrival-bad scan-shift-bad timebase-latency-bad ir-per-macro-bad spare-cells-bad

# TOP LEVEL ALONE
# The checks of the top layout that TOP_LEVEL names, without the partition's, which run once
# in own-checks. Unlike own-checks, they also hold the four-state runs on the netlists and the
# delay simulation. The delay simulation's bad cases read its runs, so they follow it.
own-checks-top: flat-timing clock-arrival scan-shift-top timebase-latency ir-per-macro spare-cells-top \
	partition-budgets pin-order-check-top test-bist-fault-netlist sim-four-state-netlist delay-sim

own-checks-top-bad: flat-timing-bad clock-arrival-bad scan-shift-top-bad timebase-latency-bad ir-per-macro-bad \
	spare-cells-top-bad partition-budgets-bad pin-order-check-bad handoff-names-bad sim-four-state-netlist-bad \
	delay-sim-bad delay-sim-probes-bad

own-checks-2x2:
	$(MAKE) TOP_LEVEL=$(TOP_2X2) own-checks-top

own-checks-bad-2x2:
	$(MAKE) TOP_LEVEL=$(TOP_2X2) own-checks-top-bad

# FLAT TIMING
# One session for each mode and corner, as sign-off times each level. A session that stops
# leaves no figures, which the summary fails. The worst five paths of each session and check
# are gathered in worst_paths.txt.
FLAT_DIR := $(CHECK_DIR)/flat_timing
FLAT_RUNS := func:slow func:fast bist:slow bist:fast shift:slow shift:fast
corner_name = $(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m40C)

# $(call flat_run,MODE,CORNER,SDC,INPUTS,RESULTS[,SCRIPT])
flat_run = ( CORNER=$(2) SIGNOFF_CORNER=$(call corner_name,$(2)) SIGNOFF_MODE=$(1) SDC=$(3) RESULTS=$(5) \
	PORT_NETLIST=$(4)/port.v PORT_SPEF=$(4)/port_$(call corner_name,$(2)).spef \
	TOP_NETLIST=$(4)/top.v TOP_SPEF=$(4)/top_$(call corner_name,$(2)).spef \
	$(call layout,$(or $(6),scripts/flat_timing.tcl),$(5).log) ) || true

flat-timing:
	rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	$(call snapshot,$(FLAT_DIR)/inputs,parasitics)
	@$(foreach run,$(FLAT_RUNS),$(call flat_run,$(firstword $(subst :, ,$(run))),$(lastword $(subst :, ,$(run))),$(TOP_SDC),$(FLAT_DIR)/inputs,$(FLAT_DIR)/$(subst :,_,$(run)));)
	python3 scripts/flat_timing_summary.py $(FLAT_DIR) $(FLAT_RUNS)

# The bad case times func at the slow corner with the core period cut to 4 ns.
flat-timing-bad:
	rm -rf $(FLAT_DIR)_bad && mkdir -p $(FLAT_DIR)_bad
	sed -e 's/set core_period 8.680/set core_period 4.000/' $(TOP_SDC) > $(FLAT_DIR)_bad/short_period.sdc
	grep -q 'set core_period 4.000' $(FLAT_DIR)_bad/short_period.sdc
	$(call snapshot,$(FLAT_DIR)_bad/inputs,parasitics)
	$(call flat_run,func,slow,$(FLAT_DIR)_bad/short_period.sdc,$(FLAT_DIR)_bad/inputs,$(FLAT_DIR)_bad/func_slow)
	if python3 scripts/flat_timing_summary.py $(FLAT_DIR)_bad func:slow > $(FLAT_DIR)_bad/summary.txt; then \
	  echo "flat timing passed a core period of 4 ns"; exit 1; \
	fi
	grep '^FAIL.*func slow setup' $(FLAT_DIR)_bad/summary.txt

# CLOCK ARRIVAL AT THE PARTITIONS
# The func sessions of flat timing give the mean clock arrival at each partition's port
# registers and at the top's registers that face them.
ARRIVAL_DIR := $(CHECK_DIR)/clock_arrival

clock-arrival:
	rm -rf $(ARRIVAL_DIR) && mkdir -p $(ARRIVAL_DIR)
	$(call snapshot,$(ARRIVAL_DIR)/inputs,parasitics)
	@$(foreach corner,slow fast,$(call flat_run,func,$(corner),$(TOP_SDC),$(ARRIVAL_DIR)/inputs,$(ARRIVAL_DIR)/func_$(corner));)
	python3 scripts/clock_arrival.py $(ARRIVAL_DIR)

# The bad case joins u_port3's core_clk pin to the net of the core_clk port, ahead of the
# top's tree, so that partition's registers are clocked far too early. It also joins the AXI
# clock mux's functional input to the axi_clk port, ahead of its buffers.
clock-arrival-bad:
	rm -rf $(ARRIVAL_DIR)_bad && mkdir -p $(ARRIVAL_DIR)_bad
	$(call snapshot,$(ARRIVAL_DIR)_bad/inputs,parasitics)
	awk ' \
	  /asrc_port u_port3 \(/ { inside = 1 } \
	  inside { sub(/\.core_clk\([^)]*\)/, ".core_clk(core_clk)") } \
	  inside && /\);/ { inside = 0 } \
	  /u_axi_clock_mux\.u_cell / { mux = 1 } \
	  mux { sub(/\.A0\([^)]*\)/, ".A0(axi_clk)") } \
	  mux && /\);/ { mux = 0 } \
	  { print }' $(ARRIVAL_DIR)_bad/inputs/top.v > $(ARRIVAL_DIR)_bad/early_clock.v
	awk '/asrc_port u_port3 \(/, /\);/' $(ARRIVAL_DIR)_bad/early_clock.v | grep -q '\.core_clk(core_clk)'
	awk '/u_axi_clock_mux\.u_cell /, /\);/' $(ARRIVAL_DIR)_bad/early_clock.v | grep -q '\.A0(axi_clk)'
	mv $(ARRIVAL_DIR)_bad/early_clock.v $(ARRIVAL_DIR)_bad/inputs/top.v
	@$(foreach corner,slow fast,$(call flat_run,func,$(corner),$(TOP_SDC),$(ARRIVAL_DIR)_bad/inputs,$(ARRIVAL_DIR)_bad/func_$(corner));)
	if python3 scripts/clock_arrival.py $(ARRIVAL_DIR)_bad > $(ARRIVAL_DIR)_bad/summary.txt; then \
	  echo "the clock arrival check passed u_port3 and the AXI root clocked from their ports"; exit 1; \
	fi
	grep '^FAIL clock-arrival.*u_port3' $(ARRIVAL_DIR)_bad/summary.txt
	grep '^FAIL clock-arrival.*AXI root slow.*AXI root fast' $(ARRIVAL_DIR)_bad/summary.txt

# SCAN SHIFT
SCAN_DIR := $(CHECK_DIR)/scan_shift
SCAN_MEMORIES := $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/verilog/$(macro).v)

# The simulation shifts 1,024 cycles more than the longest traced chain, which leaves that
# many bits to compare on every chain.
# $(call scan_shift,NAME,TOP,CHAINS,LEVELS,NETLISTS,OPTIONS)
scan_shift = mkdir -p $(SCAN_DIR) && \
	printf '%s\n' $(SCAN_MEMORIES) $(5) scripts/scan_shift_tb.sv > $(SCAN_DIR)/$(1).f && \
	longest=$$(python3 scripts/scan_shift.py lengths --top $(2) --chains $(3) $(5)) && \
	{ $(call simulate_netlist,scan_shift_tb,$(SCAN_DIR)/$(1).f,$(6) +cycles=$$((longest + 1024)),$(SCAN_DIR)/$(1).log) || true; } && \
	python3 scripts/scan_shift.py judge --top $(2) --chains $(3) --levels $(4) --log $(SCAN_DIR)/$(1).log $(5)

scan-shift: scan-shift-port scan-shift-top

scan-shift-port:
	$(call snapshot,$(SCAN_DIR)/port_inputs)
	$(call scan_shift,port,$(PORT),3,0-2,$(SCAN_DIR)/port_inputs/port.v,)

scan-shift-top:
	$(call snapshot,$(SCAN_DIR)/top_inputs)
	$(call scan_shift,top,$(TOP),16,0-3$(comma)4-15,$(SCAN_DIR)/top_inputs/top.v $(SCAN_DIR)/top_inputs/port.v,+define+SCAN_TOP)

# The bad case ties the partition's scan_in[1] off at its first load.
scan-shift-bad:
	$(call snapshot,$(SCAN_DIR)/cut_inputs)
	sed -e "s/(scan_in\[1\])/(1'b0)/" $(SCAN_DIR)/cut_inputs/port.v > $(SCAN_DIR)/cut_chain.v
	grep -q '(scan_in\[1\])' $(SCAN_DIR)/cut_inputs/port.v && ! grep -q '(scan_in\[1\])' $(SCAN_DIR)/cut_chain.v
	if $(call scan_shift,cut_chain,$(PORT),3,0-2,$(SCAN_DIR)/cut_chain.v,) > $(SCAN_DIR)/cut_chain.txt; then \
	  echo "scan shift passed a partition with scan_in[1] tied off"; exit 1; \
	fi
	grep '^FAIL.*chain 1 ' $(SCAN_DIR)/cut_chain.txt

# The top's bad case ties its own scan_in[1] off at its first load, which cuts top chain 1.
scan-shift-top-bad:
	$(call snapshot,$(SCAN_DIR)/cut_top_inputs)
	sed -e "s/(scan_in\[1\])/(1'b0)/" $(SCAN_DIR)/cut_top_inputs/top.v > $(SCAN_DIR)/cut_top_chain.v
	grep -q '(scan_in\[1\])' $(SCAN_DIR)/cut_top_inputs/top.v && ! grep -q '(scan_in\[1\])' $(SCAN_DIR)/cut_top_chain.v
	if $(call scan_shift,cut_top_chain,$(TOP),16,0-3$(comma)4-15,$(SCAN_DIR)/cut_top_chain.v $(SCAN_DIR)/cut_top_inputs/port.v,+define+SCAN_TOP) \
	    > $(SCAN_DIR)/cut_top_chain.txt; then \
	  echo "scan shift passed a top with scan_in[1] tied off"; exit 1; \
	fi
	grep '^FAIL.*chain 1 ' $(SCAN_DIR)/cut_top_chain.txt

# TIME BASE LATENCY
TIMEBASE_DIR := $(CHECK_DIR)/timebase

timebase-latency:
	$(call snapshot,$(TIMEBASE_DIR)/inputs)
	python3 scripts/timebase_latency.py $(TIMEBASE_DIR)/inputs/top.v $(TIMEBASE_DIR)/inputs/port.v

# The bad case puts one more register between the top and u_port3's tb_count[31] pin.
timebase-latency-bad:
	$(call snapshot,$(TIMEBASE_DIR)/bad_inputs)
	awk ' \
	  /asrc_port u_port3 \(/ { inside = 1 } \
	  inside && match($$0, /\.tb_count\(\{[^,]*/) { net = substr($$0, RSTART + 11, RLENGTH - 11); sub(/\.tb_count\(\{[^,]*/, ".tb_count({extra_stage") } \
	  inside && /\);/ { inside = 0 } \
	  /^endmodule/ && net != "" { print " sg13g2_dfrbp_1 extra_stage_reg (.CLK(core_clk), .D(" net "), .Q(extra_stage), .RESET_B(core_rst_n));" } \
	  { print }' $(TIMEBASE_DIR)/bad_inputs/top.v > $(TIMEBASE_DIR)/extra_stage.v
	grep -q 'extra_stage_reg' $(TIMEBASE_DIR)/extra_stage.v
	if python3 scripts/timebase_latency.py $(TIMEBASE_DIR)/extra_stage.v $(TIMEBASE_DIR)/bad_inputs/port.v \
	    > $(TIMEBASE_DIR)/extra_stage.txt; then \
	  echo "the latency check passed an extra stage on u_port3"; exit 1; \
	fi
	grep '^FAIL.*u_port3 bits differ' $(TIMEBASE_DIR)/extra_stage.txt

# IR DROP PER MEMORY AND LEVEL
# Only a whole sign-off run solves the grid.
IR_PORT := $(BUILD)/signoff/$(PORT)
IR_TOP := $(BUILD)/signoff/$(TOP_LEVEL)

ir-per-macro:
	python3 scripts/ir_per_macro.py --port $(IR_PORT) --top $(IR_TOP)

# The bad case holds each level to 0.001% of the supply, far under any solved drop.
ir-per-macro-bad:
	mkdir -p $(CHECK_DIR)
	if python3 scripts/ir_per_macro.py --port $(IR_PORT) --top $(IR_TOP) --level-limit 0.001 \
	    > $(CHECK_DIR)/ir_low_limit.txt; then \
	  echo "the IR check passed a limit of 0.001%"; exit 1; \
	fi
	grep '^FAIL.*over 0.001%' $(CHECK_DIR)/ir_low_limit.txt

# SPARE CELLS
# Each level's spare cells in its final layout are checked against its placed layout, where
# they were fixed, and every one must be free. The list of spare groups for the chip team is
# written from the final layout, and the one committed under doc/spares must equal it;
# spare-list writes it anew.
SPARE_DIR := $(CHECK_DIR)/spares
SPARE_LEFS := $(PORT_LEFS)
SPARE_INPUTS := $(PORT_DIR)/placed.def $(PORT_DIR)/final.def $(TOP_DIR)/placed.def $(TOP_DIR)/final.def \
	$(TOP_PORT_LEF) scripts/check_spares.py

# $(call spare_check,LEVEL,PLACED_DEF,FINAL_DEF,EXTRA_LEF[,CSV])
spare_check = python3 scripts/check_spares.py $(if $(5),--list $(5)) $(1) $(2) $(3) $(SPARE_LEFS) $(4)
.PHONY: spare-list

spare-cells: spare-cells-port spare-cells-top

spare-cells-port: $(SPARE_INPUTS)
	mkdir -p $(SPARE_DIR)
	$(call spare_check,$(PORT),$(PORT_DIR)/placed.def,$(PORT_DIR)/final.def,,$(SPARE_DIR)/$(PORT).csv)
	diff doc/spares/$(PORT).csv $(SPARE_DIR)/$(PORT).csv

spare-cells-top: $(SPARE_INPUTS)
	mkdir -p $(SPARE_DIR)
	$(call spare_check,$(TOP_LEVEL),$(TOP_DIR)/placed.def,$(TOP_DIR)/final.def,$(TOP_PORT_LEF),$(SPARE_DIR)/$(TOP_LEVEL).csv)
	diff doc/spares/$(TOP_LEVEL).csv $(SPARE_DIR)/$(TOP_LEVEL).csv

spare-list: $(SPARE_INPUTS)
	mkdir -p doc/spares
	$(call spare_check,$(PORT),$(PORT_DIR)/placed.def,$(PORT_DIR)/final.def,,doc/spares/$(PORT).csv)
	$(call spare_check,$(TOP_LEVEL),$(TOP_DIR)/placed.def,$(TOP_DIR)/final.def,$(TOP_PORT_LEF),doc/spares/$(TOP_LEVEL).csv)

# The first bad case moves one spare inverter of the partition a site to the east. The
# second moves that inverter's input from its tie onto core_rst_n, which no change list names.
spare-cells-bad: $(PORT_DIR)/placed.def $(PORT_DIR)/final.def scripts/check_spares.py
	mkdir -p $(SPARE_DIR)
	awk '$$2 == "spare_grid_1_1_inv_0" { for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += 480; break } } { print }' \
	  $(PORT_DIR)/final.def > $(SPARE_DIR)/moved_spare.def
	! cmp -s $(PORT_DIR)/final.def $(SPARE_DIR)/moved_spare.def
	if $(call spare_check,$(PORT),$(PORT_DIR)/placed.def,$(SPARE_DIR)/moved_spare.def) > $(SPARE_DIR)/moved_spare.txt; then \
	  echo "the spare check passed a moved spare cell"; exit 1; \
	fi
	grep '^FAIL.*spare_grid_1_1_inv_0 moved' $(SPARE_DIR)/moved_spare.txt
	awk '/^NETS / { nets = 1 } /^END NETS/ { nets = 0 } nets { gsub(/ \( spare_grid_1_1_inv_0 A \)/, "") } \
	  nets && $$1 == "-" && $$2 == "core_rst_n" { sub(/ core_rst_n /, " core_rst_n ( spare_grid_1_1_inv_0 A ) ") } { print }' \
	  $(PORT_DIR)/final.def > $(SPARE_DIR)/rewired_spare.def
	[ $$(grep -c '( spare_grid_1_1_inv_0 A )' $(SPARE_DIR)/rewired_spare.def) -eq 1 ]
	grep -q '^ *- core_rst_n ( spare_grid_1_1_inv_0 A )' $(SPARE_DIR)/rewired_spare.def
	if $(call spare_check,$(PORT),$(PORT_DIR)/placed.def,$(SPARE_DIR)/rewired_spare.def) > $(SPARE_DIR)/rewired_spare.txt; then \
	  echo "the spare check passed a spare input taken off its tie"; exit 1; \
	fi
	grep '^FAIL.*spare_grid_1_1_inv_0/A is on core_rst_n, not on a tie of its group' $(SPARE_DIR)/rewired_spare.txt

# The top's bad case moves the first spare inverter of its grid a site to the east.
spare-cells-top-bad: $(TOP_DIR)/placed.def $(TOP_DIR)/final.def $(TOP_PORT_LEF) scripts/check_spares.py
	mkdir -p $(SPARE_DIR)
	spare=$$(awk '$$1 == "-" && $$2 ~ /^spare_grid_[0-9]+_[0-9]+_inv_0$$/ { print $$2; exit }' $(TOP_DIR)/final.def); \
	  test -n "$$spare" || { echo "no spare inverter of the grid in $(TOP_DIR)/final.def"; exit 1; }; \
	  awk -v spare=$$spare '$$2 == spare { for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += 480; break } } { print }' \
	    $(TOP_DIR)/final.def > $(SPARE_DIR)/moved_top_spare.def; \
	  ! cmp -s $(TOP_DIR)/final.def $(SPARE_DIR)/moved_top_spare.def || exit 1; \
	  if $(call spare_check,$(TOP_LEVEL),$(TOP_DIR)/placed.def,$(SPARE_DIR)/moved_top_spare.def,$(TOP_PORT_LEF)) \
	      > $(SPARE_DIR)/moved_top_spare.txt; then \
	    echo "the spare check passed a moved spare cell of the top"; exit 1; \
	  fi; \
	  grep "^FAIL.*$$spare moved" $(SPARE_DIR)/moved_top_spare.txt
