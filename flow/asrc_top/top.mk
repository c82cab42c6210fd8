# TOP SOURCES
# The partition's RTL is read for its ports alone. It stays a black box, timed by the
# partition's slow view.
TOP := asrc_top
TOP_SDC := constraints/$(TOP).sdc
TOP_RTL := \
	rtl/asrc_clock_gate.sv \
	rtl/asrc_clock_mux.sv \
	rtl/asrc_reset_sync.sv \
	rtl/asrc_cfg_slice.sv \
	rtl/asrc_regs.sv \
	rtl/asrc_timebase.sv \
	rtl/asrc_capture.sv \
	rtl/asrc_mbist.sv \
	rtl/asrc_port.sv \
	rtl/asrc_top.sv

# LAYOUT LEVELS
# The top has two layouts of one netlist: the row layout asrc_top and the derivative
# asrc_top_2x2. TOP_LEVEL picks the layout that the rules below build. Each level's folder
# under flow/ holds its setup and the stages that differ; the other stages are the row
# layout's, and read the setup of the level being built.
TOP_LEVEL ?= $(TOP)
TOP_DIR := $(BUILD)/$(TOP_LEVEL)
TOP_SYNTH_DIR := $(BUILD)/$(TOP)
TOP_FLOW := flow/$(TOP_LEVEL)
TOP_STAGES := flow/$(TOP)
TOP_SETUP := $(TOP_FLOW)/setup.tcl
TOP_PORT_VIEWS := $(PORT_DIR)/views
TOP_PORT_LEF := $(TOP_PORT_VIEWS)/$(PORT).lef
TOP_PORT_LIB := $(TOP_PORT_VIEWS)/$(PORT)_slow.lib
TOP_ENV = NETLIST=$(TOP_SYNTH_DIR)/synth.v SDC=$(TOP_SDC) RESULTS=$(TOP_DIR) PORT_VIEWS=$(TOP_PORT_VIEWS) SETUP=$(TOP_SETUP)
# Read by every layout stage beside its own script
TOP_STAGE_INPUTS = $(TOP_SDC) $(TOP_STAGES)/setup.tcl $(TOP_SETUP) $(TOP_STAGES)/read.tcl $(COMMON_FLOW) \
	$(TOP_PORT_LEF) $(TOP_PORT_LIB)
TOP_CHECK_ENV = SETUP=$(TOP_SETUP) PORT_VIEWS=$(TOP_PORT_VIEWS)
TOP_EARLY_OUT ?= $(BUILD)/$(patsubst asrc_%,%,$(TOP_LEVEL))/early

.PHONY: synth-top floorplan-top scan-top place-top check-floorplan-top check-floorplan-top-bad \
	early-top equivalence-top picture-top cts-top route-top eco-top finish-top gds-top picture-final-top \
	slack-top signoff-top clean-top

# SYNTHESIS
# Both layouts take the one synthesized netlist.
synth-top: $(TOP_SYNTH_DIR)/synth.v

$(TOP_SYNTH_DIR)/synth.v: $(call by_content,$(TOP_RTL) $(TOP_SDC) $(TOP_PORT_LIB) tools/synth.tcl)
	rm -rf $(TOP_SYNTH_DIR)/stages && mkdir -p $(TOP_SYNTH_DIR)
	printf '%s\n' $(TOP_RTL) > $(TOP_SYNTH_DIR)/rtl_files.f
	$(call synthesize,$(TOP),$(TOP_SYNTH_DIR)/rtl_files.f,$(TOP_SDC),$(TOP_SYNTH_DIR),$(PORT),$(TOP_PORT_LIB))
	cat $(TOP_SYNTH_DIR)/synth_results.rpt

# FLOORPLAN, SCAN AND PLACEMENT
floorplan-top: $(TOP_DIR)/1_floorplan.odb
scan-top: $(TOP_DIR)/2_scan.odb
place-top: $(TOP_DIR)/placed.def

$(TOP_DIR)/1_floorplan.odb: $(call by_content,$(TOP_SYNTH_DIR)/synth.v $(TOP_SDC) $(TOP_PORT_LEF) $(COMMON_FLOW) \
		$(TOP_STAGES)/setup.tcl $(TOP_SETUP) $(TOP_STAGES)/read.tcl $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pins.tcl \
		$(TOP_FLOW)/pdn.tcl $(TOP_STAGES)/partitions.tcl $(TOP_PORT_LIB) doc/pins/$(TOP_LEVEL).csv)
	mkdir -p $(TOP_DIR)
	$(TOP_ENV) $(call layout,$(TOP_FLOW)/floorplan.tcl,$(TOP_DIR)/floorplan.log)
	grep '^PARTITIONS\|^OUTLINE\|^PINS\|^FACING\|^SLICE\|^PASS\|^SCAN' $(TOP_DIR)/floorplan.log

$(TOP_DIR)/2_scan.odb: $(call by_content,$(TOP_DIR)/1_floorplan.odb $(TOP_STAGES)/scan.tcl $(TOP_STAGE_INPUTS))
	$(TOP_ENV) $(call layout,$(TOP_STAGES)/scan.tcl,$(TOP_DIR)/scan.log)
	grep '^SCAN' $(TOP_DIR)/scan.log

$(TOP_DIR)/3_place.odb $(TOP_DIR)/placed.def $(TOP_DIR)/placed.v &: \
		$(call by_content,$(TOP_DIR)/2_scan.odb $(TOP_STAGES)/place.tcl $(TOP_STAGES)/reset_trunks.tcl $(TOP_STAGE_INPUTS))
	$(TOP_ENV) $(call layout,$(TOP_STAGES)/place.tcl,$(TOP_DIR)/place.log)
	grep '^PASS\|^worst slack\|^tns\|^Design area' $(TOP_DIR)/place.log

# FLOORPLAN AND SCAN TARGETS
# Each level has a checker of its own. The bad case moves u_port3 9.76 um east, which widens
# its channel to 40 um.
TOP_FLOORPLAN_CHECK := scripts/check_$(patsubst asrc_%,%,$(TOP_LEVEL))_floorplan.tcl

check-floorplan-top: $(TOP_DIR)/placed.def
	DEF=$< $(TOP_CHECK_ENV) openroad -no_init -exit $(TOP_FLOORPLAN_CHECK)

check-floorplan-top-bad: $(TOP_DIR)/placed.def
	awk '$$2 == "u_port3" && $$3 == "$(PORT)" { for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += 9760; break } } { print }' \
	  $< > $(TOP_DIR)/bad_channel.def
	grep -q '^ *- u_port3 $(PORT) ' $(TOP_DIR)/bad_channel.def
	if DEF=$(TOP_DIR)/bad_channel.def $(TOP_CHECK_ENV) \
	    openroad -no_init -exit $(TOP_FLOORPLAN_CHECK) > $(TOP_DIR)/bad_channel.log 2>&1; then \
	  echo "the checker passed a 40 um channel"; exit 1; \
	fi
	grep '^FAIL' $(TOP_DIR)/bad_channel.log

# EARLY SIGN-OFF AND EQUIVALENCE
early-top: $(TOP_DIR)/placed.def
	signoff run signoff/$(TOP_LEVEL).toml --early $< --out $(TOP_EARLY_OUT)

equivalence-top: $(TOP_DIR)/placed.v
	$(call equivalence,$(TOP),$(TOP_RTL),$(TOP_DIR)/placed.v,$(TOP_SYNTH_DIR)/stages,$(realpath $(TOP_DIR))/equivalence,core_clk axi_clk,scan_out,$(PORT))

# PICTURE
picture-top: $(TOP_DIR)/placed.png

$(TOP_DIR)/placed.png: $(call by_content,$(TOP_DIR)/placed.def scripts/picture_top.tcl $(TOP_STAGE_INPUTS))
	DEF=$(first_input) $(TOP_CHECK_ENV) IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/picture_top.tcl > $(TOP_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $(TOP_DIR)/picture.log; exit 1; }

# CLOCK TREE
TOP_BACKEND_SETUP := $(TOP_STAGES)/setup.tcl $(TOP_SETUP) $(TOP_STAGES)/corners.tcl flow/common/corners.tcl
TOP_PORT_VIEW_FILES := $(TOP_PORT_LEF) \
	$(foreach corner,slow typ fast,$(TOP_PORT_VIEWS)/$(PORT)_$(corner).lib $(TOP_PORT_VIEWS)/$(PORT)_$(corner).latency)
TOP_SIGNOFF ?= $(BUILD)/signoff/$(TOP_LEVEL)

cts-top: $(TOP_DIR)/4_cts.odb

$(TOP_DIR)/4_cts.odb: $(call by_content,$(TOP_DIR)/3_place.odb $(TOP_STAGES)/cts.tcl $(TOP_STAGES)/clock_balance.tcl \
		$(TOP_BACKEND_SETUP) $(TOP_PORT_VIEW_FILES) $(TOP_STAGE_INPUTS) tools/layout_hooks.tcl)
	$(TOP_ENV) $(call layout,$(TOP_STAGES)/cts.tcl,$(TOP_DIR)/cts.log)
	grep '^AXI ROOT\|^CLOCK DELAY\|^FACING\|^corner\|^core_clk\|^axi_clk\|^worst slack\|^tns\|^Design area' $(TOP_DIR)/cts.log

# ROUTING
route-top: $(TOP_DIR)/5_route.odb

$(TOP_DIR)/5_route.odb $(TOP_DIR)/5_route.def &: $(call by_content,$(TOP_DIR)/4_cts.odb $(TOP_STAGES)/route.tcl \
		$(TOP_STAGES)/route_repairs.tcl $(TOP_BACKEND_SETUP) $(TOP_PORT_VIEW_FILES) $(TOP_STAGE_INPUTS))
	$(TOP_ENV) $(call layout,$(TOP_STAGES)/route.tcl,$(TOP_DIR)/route.log)
	grep '^ROUTE\|^CLOCK DELAY\|^FACING\|^worst slack\|^tns\|^corner\|^core_clk\|^axi_clk' $(TOP_DIR)/route.log

# ECO ON EXTRACTED WIRES
# The routed DEF is extracted as sign-off extracts it. Two rounds set the partitions' clock
# delay on those wires, a third repairs the paths and a fourth repairs hold in scan shift,
# each on the previous round's extraction.
eco-top: $(TOP_DIR)/5_eco.odb

# $(call eco_round,STEP,INPUT,OUTPUT)
eco_round = ECO_STEP=$(1) ECO_INPUT=$(TOP_DIR)/$(2).odb ECO_PARASITICS=$(TOP_DIR)/$(2) ECO_OUTPUT=$(TOP_DIR)/$(3) \
	$(TOP_ENV) $(call layout,$(TOP_STAGES)/eco.tcl,$(TOP_DIR)/$(3).log) && \
	grep '^ECO\|^CLOCK DELAY\|^FACING\|^worst slack' $(TOP_DIR)/$(3).log

# Read by every round beside the round before it
TOP_ECO_INPUTS = $(TOP_STAGES)/eco.tcl $(TOP_STAGES)/clock_balance.tcl $(TOP_STAGES)/route_repairs.tcl $(TOP_BACKEND_SETUP) \
	$(TOP_PORT_VIEW_FILES) $(TOP_STAGE_INPUTS) tools/layout_hooks.tcl

.PRECIOUS: $(TOP_DIR)/%_slow.spef $(TOP_DIR)/%_typ.spef $(TOP_DIR)/%_fast.spef

$(TOP_DIR)/%_slow.spef $(TOP_DIR)/%_typ.spef $(TOP_DIR)/%_fast.spef: \
		$(call by_content,$(TOP_DIR)/%.def $(EXTRACT_SCRIPTS) $(TOP_PORT_LEF))
	$(call extract,$(first_input),$(abspath $(TOP_PORT_LEF)),$(TOP_DIR)/$*)

$(TOP_DIR)/5_eco1.odb $(TOP_DIR)/5_eco1.def &: \
		$(call by_content,$(TOP_DIR)/5_route_slow.spef $(TOP_DIR)/5_route.odb $(TOP_ECO_INPUTS))
	$(call eco_round,balance,5_route,5_eco1)

$(TOP_DIR)/5_eco2.odb $(TOP_DIR)/5_eco2.def &: \
		$(call by_content,$(TOP_DIR)/5_eco1_slow.spef $(TOP_DIR)/5_eco1.odb $(TOP_ECO_INPUTS))
	$(call eco_round,balance,5_eco1,5_eco2)

$(TOP_DIR)/5_eco3.odb $(TOP_DIR)/5_eco3.def &: \
		$(call by_content,$(TOP_DIR)/5_eco2_slow.spef $(TOP_DIR)/5_eco2.odb $(TOP_ECO_INPUTS))
	$(call eco_round,repair,5_eco2,5_eco3)

$(TOP_DIR)/5_eco.odb $(TOP_DIR)/5_eco.def &: \
		$(call by_content,$(TOP_DIR)/5_eco3_slow.spef $(TOP_DIR)/5_eco3.odb $(TOP_ECO_INPUTS))
	SIGNOFF_MODE=shift $(call eco_round,shift,5_eco3,5_eco)

# FILL AND OUTPUTS
finish-top: $(TOP_DIR)/final.def

$(TOP_DIR)/6_final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v &: \
		$(call by_content,$(TOP_DIR)/5_eco.odb $(TOP_STAGES)/finish.tcl $(TOP_STAGE_INPUTS))
	$(TOP_ENV) $(call layout,$(TOP_STAGES)/finish.tcl,$(TOP_DIR)/finish.log)

# GDS
# The partitions come in as the routed partition's own GDS, beside the kit's cells.
TOP_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(abspath $(TOP_PORT_LEF))
TOP_GDS_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds $(abspath $(PORT_DIR)/final.gds)

gds-top: $(TOP_DIR)/final.gds

$(TOP_DIR)/final.gds: $(call by_content,$(TOP_DIR)/final.def $(PORT_DIR)/final.gds flow/common/merge_gds.py \
		$(TOP_PORT_LEF))
	$(call merge_gds,$(first_input),$@,$(TOP_LEFS),$(TOP_GDS_LIBS),$(TOP_DIR)/gds.log)
	cat $(TOP_DIR)/gds.log

# PICTURE OF THE ROUTED TOP
picture-final-top: $(TOP_DIR)/final.png

$(TOP_DIR)/final.png: $(call by_content,$(TOP_DIR)/final.def scripts/picture_top.tcl $(TOP_STAGE_INPUTS))
	DEF=$(first_input) $(TOP_CHECK_ENV) IMAGE=$(TOP_DIR)/final_rendered.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/picture_top.tcl > $(TOP_DIR)/picture_final.log 2>&1 \
	  || { tail -n 20 $(TOP_DIR)/picture_final.log; exit 1; }
	convert $(TOP_DIR)/final_rendered.png -colors 32 $@
	ls -l $@

# SIGN-OFF
# slack-top judges timing and electrical limits alone, for use between layouts. The whole run
# needs the partition's own whole run first.
slack-top: $(TOP_DIR)/final.def
	signoff run signoff/$(TOP_LEVEL).toml --only slack,electrical --out $(TOP_SIGNOFF).slack

signoff-top: $(TOP_DIR)/final.gds
	signoff run signoff/$(TOP_LEVEL).toml $(SIGNOFF_FLAGS) --out $(TOP_SIGNOFF)

clean-top:
	rm -rf $(TOP_DIR)

# HAND-OFF VIEWS
# One session a corner, as for the partition, from the routed top.
.PHONY: views-top
TOP_VIEWS := $(TOP_DIR)/views
TOP_VIEW_FILES := $(TOP_VIEWS)/$(TOP).lef \
	$(foreach corner,slow typ fast,$(TOP_VIEWS)/$(TOP)_$(corner).lib $(TOP_VIEWS)/$(TOP)_$(corner).spef)

views-top: $(TOP_VIEW_FILES)

$(TOP_VIEW_FILES) &: $(call by_content,$(TOP_DIR)/6_final.odb $(TOP_DIR)/final.def $(TOP_SDC) $(TOP_STAGES)/views.tcl \
		$(TOP_PORT_VIEW_FILES) $(EXTRACT_SCRIPTS) $(TOP_BACKEND_SETUP) $(TOP_STAGE_INPUTS))
	mkdir -p $(TOP_VIEWS)
	$(call extract,$(TOP_DIR)/final.def,$(abspath $(TOP_PORT_LEF)),$(TOP_VIEWS)/$(TOP))
	for corner in slow typ fast; do \
	  $(TOP_ENV) VIEWS=$(TOP_VIEWS) CORNER=$$corner VIEW_SPEF=$(TOP_VIEWS)/$(TOP)_$$corner.spef \
	    $(call layout,$(TOP_STAGES)/views.tcl,$(TOP_VIEWS)/views_$$corner.log) || exit 1; \
	done
	ls -l $(TOP_VIEW_FILES)
