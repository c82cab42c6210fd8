.PHONY: cts-port route-port finish-port gds-port views-port picture-final-port \
	slack-port signoff-port

PORT_GDS_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
	$(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
PORT_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
PORT_SIGNOFF ?= $(BUILD)/signoff/$(PORT)

# CLOCK TREE
cts-port: $(PORT_DIR)/4_cts.odb

$(PORT_DIR)/4_cts.odb: $(call by_content,$(PORT_DIR)/3_place.odb $(PORT_FLOW)/cts.tcl flow/common/corners.tcl \
		$(PORT_STAGE_INPUTS) tools/layout_hooks.tcl)
	$(PORT_ENV) $(call layout,$(PORT_FLOW)/cts.tcl,$(PORT_DIR)/cts.log)
	grep '^corner\|^core_clk\|^stream_clk\|^worst slack\|^tns\|^Design area' $(PORT_DIR)/cts.log

# ROUTING
route-port: $(PORT_DIR)/5_route.odb

$(PORT_DIR)/5_route.odb: $(call by_content,$(PORT_DIR)/4_cts.odb $(PORT_FLOW)/route.tcl $(PORT_STAGE_INPUTS))
	$(PORT_ENV) $(call layout,$(PORT_FLOW)/route.tcl,$(PORT_DIR)/route.log)
	grep '^ROUTE\|^worst slack\|^tns' $(PORT_DIR)/route.log

# FILL AND OUTPUTS
finish-port: $(PORT_DIR)/final.def

$(PORT_DIR)/6_final.odb $(PORT_DIR)/final.def $(PORT_DIR)/final.v &: \
		$(call by_content,$(PORT_DIR)/5_route.odb $(PORT_FLOW)/finish.tcl $(PORT_STAGE_INPUTS))
	$(PORT_ENV) $(call layout,$(PORT_FLOW)/finish.tcl,$(PORT_DIR)/finish.log)

# GDS
# The routed design is streamed with the kit's layer map and merged with the cells' and the
# memories' own layouts.
gds-port: $(PORT_DIR)/final.gds

# $(call merge_gds,DEF,GDS,LEFS,GDS_LIBS,LOG), for either level and for an ECO variant
merge_gds = $(PYTHON_EXE) flow/common/merge_gds.py $(1) $(2) $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	$(3) -- $(4) > $(5) 2>&1 || { tail -n 20 $(5); exit 1; }

$(PORT_DIR)/final.gds: $(call by_content,$(PORT_DIR)/final.def flow/common/merge_gds.py)
	$(call merge_gds,$(first_input),$@,$(PORT_LEFS),$(PORT_GDS_LIBS),$(PORT_DIR)/gds.log)
	cat $(PORT_DIR)/gds.log

# PICTURE OF THE ROUTED PARTITION
# The rendered picture is cut to 32 colours, which keeps it to a few hundred KB for the README.
picture-final-port: $(PORT_DIR)/final.png

$(PORT_DIR)/final.png: $(call by_content,$(PORT_DIR)/final.def scripts/picture.tcl $(PORT_FLOW)/setup.tcl \
		flow/common/read.tcl)
	DEF=$(first_input) SETUP=$(PORT_FLOW)/setup.tcl IMAGE=$(PORT_DIR)/final_rendered.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/picture.tcl > $(PORT_DIR)/picture_final.log 2>&1 \
	  || { tail -n 20 $(PORT_DIR)/picture_final.log; exit 1; }
	convert $(PORT_DIR)/final_rendered.png -colors 32 $@
	ls -l $@

# TIMING VIEWS, ABSTRACT AND STUB
# Views come from the newest database of the partition, so that the top can start from the
# placed one. Every corner has a session of its own, because with several corners loaded
# each view would get the slow clock-to-output. A routed partition's views read the
# extraction of its DEF at their own RC corner, as sign-off times it.
PORT_VIEWS := $(PORT_DIR)/views
PORT_VIEW_CORNERS := slow typ fast
PORT_VIEW_DB ?= $(lastword $(PORT_DIR)/6_final.odb $(wildcard $(PORT_DIR)/3_place.odb $(PORT_DIR)/4_cts.odb $(PORT_DIR)/6_final.odb))
# The choice is fixed when make reads this file, so that the recipe reads the database that the
# rule depends on. The views also depend on the choice, so that a change of database remakes them.
PORT_VIEW_DB := $(PORT_VIEW_DB)
PORT_VIEW_ROUTED := $(filter %/6_final.odb,$(PORT_VIEW_DB))
PORT_VIEW_FILES := $(PORT_VIEWS)/$(PORT).lef $(PORT_VIEWS)/$(PORT).v \
	$(foreach corner,$(PORT_VIEW_CORNERS),$(PORT_VIEWS)/$(PORT)_$(corner).lib $(PORT_VIEWS)/$(PORT)_$(corner).latency) \
	$(if $(PORT_VIEW_ROUTED),$(foreach corner,$(PORT_VIEW_CORNERS),$(PORT_VIEWS)/$(PORT)_$(corner).spef))

views-port: $(PORT_VIEW_FILES)

$(PORT_VIEW_FILES) &: $(call by_content,$(PORT_VIEW_DB) $(PORT_SDC) $(PORT_FLOW)/views.tcl flow/common/corners.tcl \
		$(PORT_STAGE_INPUTS) $(if $(PORT_VIEW_ROUTED),$(PORT_DIR)/final.def $(EXTRACT_SCRIPTS))) \
		$(call by_value,PORT_VIEW_DB)
	mkdir -p $(PORT_VIEWS)
	$(if $(PORT_VIEW_ROUTED),$(call extract,$(PORT_DIR)/final.def,$(SRAM_LEFS),$(PORT_VIEWS)/$(PORT)))
	for corner in $(PORT_VIEW_CORNERS); do \
	  $(PORT_ENV) VIEW_DB=$(PORT_VIEW_DB) VIEWS=$(PORT_VIEWS) CORNER=$$corner VIEW_SPEF=$(PORT_VIEWS)/$(PORT)_$$corner.spef \
	    $(call layout,$(PORT_FLOW)/views.tcl,$(PORT_VIEWS)/views_$$corner.log) || exit 1; \
	done
	ls -l $(PORT_VIEW_FILES)

# SIGN-OFF
# slack-port judges timing and electrical limits alone, for use between layouts.
slack-port: $(PORT_DIR)/final.def
	signoff run signoff/$(PORT).toml --only slack,electrical --out $(PORT_SIGNOFF).slack

signoff-port: $(PORT_DIR)/final.gds
	signoff run signoff/$(PORT).toml $(SIGNOFF_FLAGS) --out $(PORT_SIGNOFF)
