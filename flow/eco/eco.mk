# METAL-ONLY ECO ON SPARE CELLS
# Release 1.4 is release 1.3's routed layout of each level, changed by a change list that
# rewires spare cells. The stage starts from the released final database, which make
# rebuilds from the frozen RTL and scripts, and writes its variant under build/eco/NAME/ with
# the same outputs: database, DEF, netlist, GDS, extraction at every corner and the views.
ECO_DIR := $(BUILD)/eco
ECO_PORT := $(ECO_DIR)/$(PORT)
ECO_TOP := $(ECO_DIR)/$(TOP)
ECO_HELD_LAYERS := Metal5 TopMetal1 TopMetal2
ECO_PORT_CHANGES := eco/$(PORT).changes.tcl
ECO_TOP_CHANGES := eco/$(TOP).changes.tcl
ECO_STAGE := flow/eco/connect.tcl flow/eco/route.tcl flow/eco/wires.tcl \
	flow/eco/compare.py flow/common/checks.tcl

# PATCHED SOURCES
# The release's RTL and testbench stay as they are, so that make rebuilds its layouts. The
# ECO's changes are patches in eco/, applied here to a copy, with design descriptions that
# point at it.
ECO_SOURCES := $(ECO_DIR)/sources
ECO_RTL_PATCH := eco/test_mode_exit.patch
ECO_TB_PATCH := eco/test_mode_exit_tb.patch
ECO_DELAY_TB_PATCH := eco/test_mode_exit_delay_tb.patch
ECO_DESIGNS := $(ECO_SOURCES)/design.json $(ECO_SOURCES)/$(PORT).json $(ECO_SOURCES)/rtl.sha256 \
	$(ECO_SOURCES)/tb.sha256
.PHONY: eco-sources

eco-sources: $(ECO_DESIGNS)

$(ECO_DESIGNS) &: $(call by_content,$(ECO_RTL_PATCH) $(ECO_TB_PATCH) $(ECO_DELAY_TB_PATCH) \
		$(wildcard rtl/*.sv tb/*.sv) design.json designs/$(PORT).json scripts/eco_design.py)
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	patch -s -d $(ECO_SOURCES)/rtl -p1 < $(ECO_RTL_PATCH)
	patch -s -d $(ECO_SOURCES)/tb -p1 < $(ECO_TB_PATCH)
	patch -s -d $(ECO_SOURCES)/tb -p1 < $(ECO_DELAY_TB_PATCH)
	python3 scripts/eco_design.py design.json $(ECO_SOURCES) $(ECO_SOURCES)/design.json
	python3 scripts/eco_design.py designs/$(PORT).json $(ECO_SOURCES) $(ECO_SOURCES)/$(PORT).json
	cd $(ECO_SOURCES) && sha256sum rtl/*.sv > rtl.sha256 && sha256sum tb/*.sv tb/memories/*.sv > tb.sha256

# TESTBENCH ON THE PATCHED COPY
# The four-state runs and the BIST fault runs of tb/bench.mk, with the RTL and the testbench
# taken from the patched copy, and the BIST fault runs on the ECO netlists of both levels.
ECO_SIM_DIR := $(ECO_DIR)/bench
eco_bench_files = python3 -c 'import json; design = json.load(open("$(ECO_SOURCES)/design.json")); \
	print("\n".join($(1)))'
.PHONY: eco-four-state eco-bist-fault eco-bist-fault-netlist

eco-four-state eco-bist-fault: SIM_DIR = $(ECO_SIM_DIR)
eco-four-state eco-bist-fault: write_sources = mkdir -p $(SIM_DIR) && \
	$(call eco_bench_files,design["files"] + design["bench"]["files"]) > $(SIM_SOURCES)
eco-four-state: $(ECO_DESIGNS) sim-four-state
eco-bist-fault: $(ECO_DESIGNS) test-bist-fault

own-checks: eco-bist-fault-netlist

eco-bist-fault-netlist: $(ECO_DESIGNS)
	rm -rf $(ECO_SIM_DIR)/netlist && mkdir -p $(ECO_SIM_DIR)/netlist
	cp $(ECO_TOP)/final.v $(ECO_SIM_DIR)/netlist/top.v
	cp $(ECO_PORT)/final.v $(ECO_SIM_DIR)/netlist/port.v
	$(call eco_bench_files,design["bench"]["files"]) > $(ECO_SIM_DIR)/netlist/sources.f
	printf '%s\n' $(ECO_SIM_DIR)/netlist/top.v $(ECO_SIM_DIR)/netlist/port.v >> $(ECO_SIM_DIR)/netlist/sources.f
	$(call bist_fault,$(ECO_SIM_DIR)/netlist/sources.f,$(ECO_SIM_DIR)/netlist)

# RESYNTHESIS
# The patched RTL is synthesized as the release's was. Equivalence then proves the ECO's
# netlist against it, and its new cells are what the change lists map onto spares.
ECO_PORT_RTL := $(addprefix $(ECO_SOURCES)/,$(PORT_RTL))
ECO_TOP_RTL := $(addprefix $(ECO_SOURCES)/,$(TOP_RTL))
ECO_PORT_VIEWS := $(ECO_PORT)/views
ECO_PORT_LIB := $(ECO_PORT_VIEWS)/$(PORT)_slow.lib
ECO_PORT_LEF := $(ECO_PORT_VIEWS)/$(PORT).lef
.PHONY: eco eco-port eco-top

$(ECO_PORT)/synth.v: $(call by_content,$(ECO_SOURCES)/rtl.sha256 $(PORT_SDC) tools/synth.tcl)
	mkdir -p $(ECO_PORT)
	printf '%s\n' $(ECO_PORT_RTL) > $(ECO_PORT)/rtl_files.f
	$(call synthesize,$(PORT),$(ECO_PORT)/rtl_files.f,$(PORT_SDC),$(ECO_PORT))

$(ECO_TOP)/synth.v: $(call by_content,$(ECO_SOURCES)/rtl.sha256 $(TOP_SDC) tools/synth.tcl $(ECO_PORT_LIB))
	mkdir -p $(ECO_TOP)
	printf '%s\n' $(ECO_TOP_RTL) > $(ECO_TOP)/rtl_files.f
	$(call synthesize,$(TOP),$(ECO_TOP)/rtl_files.f,$(TOP_SDC),$(ECO_TOP),$(PORT),$(ECO_PORT_LIB))

# STAGE
# Connection on the released database, routing on a copy read from its DEF, and a comparison
# with the released DEF. Any of the three stops the stage.
# $(call eco_steps,ENVIRONMENT,SETUP,CORNERS,RELEASED_DIR,CHANGES,STAGE_DIR,HELD_LAYERS), one command
eco_steps = rm -rf $(6) && mkdir -p $(6) && \
	$(1) SETUP=$(2) CORNERS=$(3) ECO_BASE=$(4)/6_final.odb ECO_CHANGES=$(5) ECO_OUT=$(6) ECO_HELD_LAYERS="$(7)" \
	  $(call layout,flow/eco/connect.tcl,$(6)/connect.log) && \
	$(1) SETUP=$(2) CORNERS=$(3) ECO_OUT=$(6) ECO_HELD_LAYERS="$(7)" $(call layout,flow/eco/route.tcl,$(6)/route.log) && \
	grep -h '^ECO' $(6)/connect.log $(6)/route.log && \
	python3 flow/eco/compare.py $(4)/final.def $(6)/connected.def $(6)/routed.def $(6)/route_list.txt --held $(7) \
	  > $(6)/compare.log; status=$$?; cat $(6)/compare.log; exit $$status

# $(call eco_stage,ENVIRONMENT,SETUP,CORNERS,RELEASED_DIR,CHANGES,OUT)
define eco_stage
	( $(call eco_steps,$(1),$(2),$(3),$(4),$(5),$(6)/stage,$(ECO_HELD_LAYERS)) )
	cp $(6)/stage/routed.odb $(6)/6_final.odb
	cp $(6)/stage/routed.def $(6)/final.def
	cp $(6)/stage/routed.v $(6)/final.v
endef

# PARTITION
# The change is made once and serves all four placements.
eco: eco-port eco-top
eco-port: $(ECO_PORT)/final.gds $(ECO_PORT_VIEWS)/$(PORT).lef $(ECO_PORT)/synth.v

$(ECO_PORT)/6_final.odb $(ECO_PORT)/final.def $(ECO_PORT)/final.v &: $(call by_content,$(PORT_DIR)/6_final.odb \
		$(PORT_DIR)/final.def $(ECO_PORT_CHANGES) $(ECO_STAGE) $(PORT_FLOW)/setup.tcl flow/common/corners.tcl)
	$(call eco_stage,$(PORT_ENV),$(PORT_FLOW)/setup.tcl,flow/common/corners.tcl,$(PORT_DIR),$(ECO_PORT_CHANGES),$(ECO_PORT))

$(ECO_PORT)/final.gds: $(call by_content,$(ECO_PORT)/final.def flow/common/merge_gds.py)
	$(call merge_gds,$(first_input),$@,$(PORT_LEFS),$(PORT_GDS_LIBS),$(ECO_PORT)/gds.log)
	cat $(ECO_PORT)/gds.log

ECO_PORT_VIEW_FILES := $(ECO_PORT_VIEWS)/$(PORT).lef $(ECO_PORT_VIEWS)/$(PORT).v \
	$(foreach corner,$(PORT_VIEW_CORNERS),$(ECO_PORT_VIEWS)/$(PORT)_$(corner).lib \
	  $(ECO_PORT_VIEWS)/$(PORT)_$(corner).latency $(ECO_PORT_VIEWS)/$(PORT)_$(corner).spef)

$(ECO_PORT_VIEW_FILES) &: $(call by_content,$(ECO_PORT)/6_final.odb $(ECO_PORT)/final.def $(PORT_SDC) \
		$(PORT_FLOW)/views.tcl flow/common/corners.tcl $(PORT_STAGE_INPUTS) $(EXTRACT_SCRIPTS))
	mkdir -p $(ECO_PORT_VIEWS)
	$(call extract,$(ECO_PORT)/final.def,$(SRAM_LEFS),$(ECO_PORT_VIEWS)/$(PORT))
	for corner in $(PORT_VIEW_CORNERS); do \
	  $(PORT_ENV) VIEW_DB=$(ECO_PORT)/6_final.odb VIEWS=$(ECO_PORT_VIEWS) CORNER=$$corner \
	    VIEW_SPEF=$(ECO_PORT_VIEWS)/$(PORT)_$$corner.spef \
	    $(call layout,$(PORT_FLOW)/views.tcl,$(ECO_PORT_VIEWS)/views_$$corner.log) || exit 1; \
	done

# TOP
# The top's ECO holds the partition's ECO views and GDS.
ECO_TOP_ENV = $(TOP_ENV) PORT_VIEWS=$(ECO_PORT_VIEWS)
ECO_TOP_LEFS := $(filter-out $(abspath $(TOP_PORT_LEF)),$(TOP_LEFS)) $(abspath $(ECO_PORT_LEF))
ECO_TOP_GDS_LIBS := $(filter-out $(abspath $(PORT_DIR)/final.gds),$(TOP_GDS_LIBS)) $(abspath $(ECO_PORT)/final.gds)
eco-top: $(ECO_TOP)/final.gds $(ECO_TOP)/views/$(TOP).lef $(ECO_TOP)/synth.v

$(ECO_TOP)/6_final.odb $(ECO_TOP)/final.def $(ECO_TOP)/final.v &: $(call by_content,$(TOP_DIR)/6_final.odb \
		$(TOP_DIR)/final.def $(ECO_TOP_CHANGES) $(ECO_STAGE) $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/corners.tcl \
		$(ECO_PORT_LEF) $(ECO_PORT_LIB))
	$(call eco_stage,$(ECO_TOP_ENV),$(TOP_FLOW)/setup.tcl,$(TOP_FLOW)/corners.tcl,$(TOP_DIR),$(ECO_TOP_CHANGES),$(ECO_TOP))

$(ECO_TOP)/final.gds: $(call by_content,$(ECO_TOP)/final.def $(ECO_PORT)/final.gds flow/common/merge_gds.py $(ECO_PORT_LEF))
	$(call merge_gds,$(first_input),$@,$(ECO_TOP_LEFS),$(ECO_TOP_GDS_LIBS),$(ECO_TOP)/gds.log)
	cat $(ECO_TOP)/gds.log

ECO_TOP_VIEW_FILES := $(ECO_TOP)/views/$(TOP).lef \
	$(foreach corner,slow typ fast,$(ECO_TOP)/views/$(TOP)_$(corner).lib $(ECO_TOP)/views/$(TOP)_$(corner).spef)

$(ECO_TOP_VIEW_FILES) &: $(call by_content,$(ECO_TOP)/6_final.odb $(ECO_TOP)/final.def $(TOP_SDC) \
		$(TOP_FLOW)/views.tcl $(ECO_PORT_VIEW_FILES) $(EXTRACT_SCRIPTS) $(TOP_STAGE_INPUTS))
	mkdir -p $(ECO_TOP)/views
	$(call extract,$(ECO_TOP)/final.def,$(abspath $(ECO_PORT_LEF)),$(ECO_TOP)/views/$(TOP))
	for corner in slow typ fast; do \
	  $(ECO_TOP_ENV) RESULTS=$(ECO_TOP) VIEWS=$(ECO_TOP)/views CORNER=$$corner \
	    VIEW_SPEF=$(ECO_TOP)/views/$(TOP)_$$corner.spef \
	    $(call layout,$(TOP_FLOW)/views.tcl,$(ECO_TOP)/views/views_$$corner.log) || exit 1; \
	done

# WHAT SHIPS
# Release 1.4 ships the ECO variants of both levels. The hand-off, the pin order check, the
# strict antenna deck and the delay simulation read them from here.
RELEASE_PORT_DIR := $(ECO_PORT)
RELEASE_PORT_VIEWS := $(ECO_PORT_VIEWS)
RELEASE_PORT_VIEW_FILES := $(ECO_PORT_VIEW_FILES)
RELEASE_TOP_DIR := $(ECO_TOP)
RELEASE_TOP_VIEWS := $(ECO_TOP)/views

# DELAY SIMULATION OF THE TEST-MODE EXIT
# The delay harness of the patched copy adds two exits from test mode after a scan shift and
# counts the edges that each domain's reset holds. It runs on the ECO netlists and the ECO
# sign-off parasitics by the delay simulation's macros, and every run's log must give the
# bound of both exits in all ten domains beside the trace comparison.
ECO_DELAY_DIR := $(ECO_DIR)/delay_sim
ECO_DELAY_HARNESS := $(ECO_SOURCES)/tb/asrc_model_pkg.sv $(ECO_SOURCES)/tb/asrc_delay_tb.sv
ECO_EXIT_RESULTS := 20
.PHONY: eco-delay-sim eco-delay-sim-inputs eco-delay-sim-zero eco-delay-sim-slow eco-delay-sim-fast \
	eco-delay-sim-rtl eco-delay-sim-bad

# $(call exit_bound,LOG)
exit_bound = grep '^EXIT' $(1) && test $$(grep -c '^EXIT stages' $(1)) -eq $(ECO_EXIT_RESULTS) && \
	! grep -q '^EXIT FAIL' $(1)

# $(call exit_zero_delay,SOURCE_LIST,OUT,OPTIONS)
define exit_zero_delay
	rm -rf $(2) && mkdir -p $(2)
	start=$$(date +%s); \
	  $(call zero_delay_simulate,$(1),$(3) +trace=$(2)/trace.txt,$(2)/sim.log); \
	  echo "zero-delay run: $$(( $$(date +%s) - start )) s"
endef

eco-delay-sim eco-delay-sim-inputs eco-delay-sim-zero eco-delay-sim-slow eco-delay-sim-fast: \
	DELAY_DIR = $(ECO_DELAY_DIR)
eco-delay-sim eco-delay-sim-inputs eco-delay-sim-zero eco-delay-sim-slow eco-delay-sim-fast: \
	DELAY_INPUTS = $(ECO_DELAY_DIR)/inputs

eco-delay-sim: eco-delay-sim-slow eco-delay-sim-fast

eco-delay-sim-inputs: $(ECO_DESIGNS)
	rm -rf $(DELAY_INPUTS) && mkdir -p $(DELAY_INPUTS)
	cp $(ECO_TOP)/final.v $(DELAY_INPUTS)/top.v
	cp $(ECO_PORT)/final.v $(DELAY_INPUTS)/port.v
	for corner in $(DELAY_SPEF_CORNERS); do \
	  cp $(BUILD)/signoff/$(TOP)/parasitics/$$corner.spef $(DELAY_INPUTS)/top_$$corner.spef || exit 1; \
	  cp $(BUILD)/signoff/$(PORT)/parasitics/$$corner.spef $(DELAY_INPUTS)/port_$$corner.spef || exit 1; \
	done
	printf '%s\n' $(SIM_MEMORIES) $(DELAY_INPUTS)/top.v $(DELAY_INPUTS)/port.v $(ECO_DELAY_HARNESS) \
	  > $(DELAY_DIR)/sources.f

eco-delay-sim-zero: eco-delay-sim-inputs
	$(call exit_zero_delay,$(DELAY_DIR)/sources.f,$(DELAY_DIR)/zero)
	grep -v '^\[' $(DELAY_DIR)/zero/sim.log | grep -v '^EXIT' | tail -n 6
	tail -n 1 $(DELAY_DIR)/zero/trace.txt | grep -q '^E '
	$(call exit_bound,$(DELAY_DIR)/zero/sim.log)

eco-delay-sim-slow: eco-delay-sim-zero
	$(call delay_corner,slow,slow_1p08V_125C)
	$(call exit_bound,$(DELAY_DIR)/slow/sim.log)

eco-delay-sim-fast: eco-delay-sim-zero
	$(call delay_corner,fast,fast_1p32V_m40C)
	$(call exit_bound,$(DELAY_DIR)/fast/sim.log)

# PATCHED RTL
# The same harness on the patched RTL without delays, with the synchronizers probed by their
# RTL names. It shows the bound in the partitions' domains, which the testbench sees only at
# the ports.
eco-delay-sim-rtl: $(ECO_DESIGNS)
	mkdir -p $(ECO_DELAY_DIR)/rtl
	{ printf '%s\n' $(SIM_MEMORIES); $(call eco_bench_files,design["files"]); printf '%s\n' $(ECO_DELAY_HARNESS); } \
	  > $(ECO_DELAY_DIR)/rtl/sources.f
	$(call exit_zero_delay,$(ECO_DELAY_DIR)/rtl/sources.f,$(ECO_DELAY_DIR)/rtl/run,+define+ON_RTL)
	tail -n 1 $(ECO_DELAY_DIR)/rtl/run/trace.txt | grep -q '^E '
	$(call exit_bound,$(ECO_DELAY_DIR)/rtl/run/sim.log)

# RELEASE 1.3
# Release 1.3's routed netlists have no exit flip-flops, so the exit with stages at 1 lets
# every domain out of reset at once, and the check must refuse it.
eco-delay-sim-bad: $(ECO_DESIGNS)
	mkdir -p $(ECO_DELAY_DIR)/release_1.3
	printf '%s\n' $(SIM_MEMORIES) $(TOP_DIR)/final.v $(PORT_DIR)/final.v $(ECO_DELAY_HARNESS) \
	  > $(ECO_DELAY_DIR)/release_1.3/sources.f
	$(call exit_zero_delay,$(ECO_DELAY_DIR)/release_1.3/sources.f,$(ECO_DELAY_DIR)/release_1.3/run)
	if ( $(call exit_bound,$(ECO_DELAY_DIR)/release_1.3/run/sim.log) ) > /dev/null; then \
	  echo "the exit check passed release 1.3's netlists"; exit 1; \
	fi
	grep '^EXIT' $(ECO_DELAY_DIR)/release_1.3/run/sim.log
	grep -q '^EXIT FAIL stages 1, u_port0 core: reset for 0 edges' $(ECO_DELAY_DIR)/release_1.3/run/sim.log

# SIGN-OFF OF THE ECO VARIANTS
# Each configuration holds its variant against release 1.3's layout, which make rebuilds by
# content. The partition's run comes first, since the top's levels check reads it.
.PHONY: signoff-eco-port signoff-eco-top

signoff-eco-port: $(ECO_PORT)/final.gds $(ECO_PORT)/synth.v $(ECO_DESIGNS) $(PORT_DIR)/final.def
	signoff run signoff/$(PORT)_eco.toml $(SIGNOFF_FLAGS) --out $(PORT_SIGNOFF)

signoff-eco-top: $(ECO_TOP)/final.gds $(ECO_TOP)/synth.v $(ECO_DESIGNS) $(TOP_DIR)/final.def $(ECO_PORT_VIEW_FILES)
	signoff run signoff/$(TOP)_eco.toml $(SIGNOFF_FLAGS) --out $(TOP_SIGNOFF)

# CONTINUOUS INTEGRATION
# The patched copy's lock, design, bench and mutants, for each ECO configuration.
.PHONY: ci-eco

ci-eco: $(ECO_DESIGNS)
	signoff run signoff/$(TOP)_eco.toml --only lock,design,bench,mutants --out $(CI_OUT)/top_eco
	signoff run signoff/$(PORT)_eco.toml --only lock,design,bench,mutants --out $(CI_OUT)/port_eco

# STOPS OF THE STAGE
# Each bad input must stop the stage with its own message: change lists that name a missing
# spare or pin, take a spare in use (a change on release 1.4's own result), add, move or
# remove a cell, cut a net with wiring on a held layer, join two gates with no driver (an
# antenna, which the router mends with a diode), join two far outputs (a route over Metal5),
# or block a pin (router violations); and a routed DEF that lost a piece of a branch net's
# released wiring.
ECO_STOP_CASES := tests/cases/eco_stops
ECO_STOP_DIR := $(ECO_DIR)/stops
.PHONY: eco-stops

# $(call eco_stop,NAME,RELEASED_DIR,CHANGES,HELD_LAYERS,EXPECTED)
define eco_stop
	if ( $(call eco_steps,$(PORT_ENV),$(PORT_FLOW)/setup.tcl,flow/common/corners.tcl,$(2),$(3),$(ECO_STOP_DIR)/$(1),$(4)) ) \
	    > $(ECO_STOP_DIR)/$(1).log 2>&1; then \
	  echo "the ECO stage passed the bad input $(1)"; exit 1; \
	fi
	cat $(ECO_STOP_DIR)/$(1)/*.log | grep -m 1 'ECO STOP: $(5)'
endef

eco-stops: $(PORT_DIR)/6_final.odb $(PORT_DIR)/final.def $(ECO_PORT)/6_final.odb $(ECO_PORT)/final.def
	mkdir -p $(ECO_STOP_DIR)
	$(call eco_stop,missing_spare,$(PORT_DIR),$(ECO_STOP_CASES)/missing_spare.tcl,$(ECO_HELD_LAYERS),no instance)
	$(call eco_stop,missing_pin,$(PORT_DIR),$(ECO_STOP_CASES)/missing_pin.tcl,$(ECO_HELD_LAYERS),.* has no pin)
	$(call eco_stop,used_spare,$(ECO_PORT),$(ECO_STOP_CASES)/used_spare.tcl,$(ECO_HELD_LAYERS),spare .* is in use)
	$(call eco_stop,added_cell,$(PORT_DIR),$(ECO_STOP_CASES)/added_cell.tcl,$(ECO_HELD_LAYERS),the change added cell)
	$(call eco_stop,moved_cell,$(PORT_DIR),$(ECO_STOP_CASES)/moved_cell.tcl,$(ECO_HELD_LAYERS),the change moved or resized cell)
	$(call eco_stop,removed_cell,$(PORT_DIR),$(ECO_STOP_CASES)/removed_cell.tcl,$(ECO_HELD_LAYERS),the change removed cell)
	$(call eco_stop,held_wiring,$(PORT_DIR),$(ECO_STOP_CASES)/held_wiring.tcl,$(ECO_HELD_LAYERS),.* would lose wiring on held layers)
	$(call eco_stop,antenna,$(PORT_DIR),$(ECO_STOP_CASES)/antenna.tcl,Metal4 $(ECO_HELD_LAYERS),the router added cells against antennas)
	$(call eco_stop,held_route,$(PORT_DIR),$(ECO_STOP_CASES)/held_route.tcl,$(ECO_HELD_LAYERS),net eco_probe changes on a held layer)
	$(call eco_stop,router,$(PORT_DIR),$(ECO_STOP_CASES)/router.tcl,$(ECO_HELD_LAYERS),the router left)
	mkdir -p $(ECO_STOP_DIR)/lost_wiring
	awk '/^    - test_mode_buffered4956 / { net = 1 } net && /NEW Metal5 .* 1480500 \)/ && !done { done = 1; next } \
	  /;$$/ { net = 0 } { print }' $(ECO_PORT)/stage/routed.def > $(ECO_STOP_DIR)/lost_wiring/routed.def
	[ $$(diff $(ECO_PORT)/stage/routed.def $(ECO_STOP_DIR)/lost_wiring/routed.def | grep -c '^<') -eq 1 ]
	if python3 flow/eco/compare.py $(PORT_DIR)/final.def $(ECO_PORT)/stage/connected.def \
	    $(ECO_STOP_DIR)/lost_wiring/routed.def $(ECO_PORT)/stage/route_list.txt --held $(ECO_HELD_LAYERS) \
	    > $(ECO_STOP_DIR)/lost_wiring.log 2>&1; then \
	  echo "the comparison passed a branch net that lost released wiring"; exit 1; \
	fi
	grep 'ECO STOP: net test_mode_buffered4956 lost' $(ECO_STOP_DIR)/lost_wiring.log
	grep 'ECO STOP: net test_mode_buffered4956 changes on a held layer' $(ECO_STOP_DIR)/lost_wiring.log
