# METAL-ONLY ECO ON SPARE CELLS
# The stage starts from a level's released final database and a change list, and writes its
# variant under build/eco/NAME/ beside the released outputs, which it leaves alone: the
# database, DEF, netlist, GDS, extraction at every corner and the level's views.
ECO_DIR := $(BUILD)/eco
ECO_CASES := tests/cases/eco_trial
ECO_SCRIPTS := flow/common/spare_eco.tcl flow/common/checks.tcl flow/common/parasitics.tcl

# $(call spare_eco,ENVIRONMENT,SETUP,CORNERS,BASE,CHANGES,OUT)
spare_eco = mkdir -p $(6) && $(1) SETUP=$(2) CORNERS=$(3) ECO_BASE=$(4) ECO_CHANGES=$(5) ECO_OUT=$(6) \
	$(call layout,flow/common/spare_eco.tcl,$(6)/eco.log) && grep '^ECO' $(6)/eco.log

# $(call eco_gds,OUT,LEFS,GDS_LIBS)
eco_gds = $(call merge_gds,$(1)/final.def,$(1)/final.gds,$(2),$(3),$(1)/gds.log)

# PATCHED SOURCES
# The release's RTL and testbench stay as they are, so that make rebuilds its layouts. The
# ECO's changes are patches in eco/, applied here to a copy, with design descriptions that
# point at it.
ECO_SOURCES := $(ECO_DIR)/sources
ECO_RTL_PATCH := eco/test_mode_exit.patch
ECO_TB_PATCH := $(wildcard eco/test_mode_exit_tb.patch)
ECO_DESIGNS := $(ECO_SOURCES)/design.json $(ECO_SOURCES)/$(PORT).json
.PHONY: eco-sources

eco-sources: $(ECO_DESIGNS)

$(ECO_DESIGNS) &: $(call by_content,$(ECO_RTL_PATCH) $(ECO_TB_PATCH) $(wildcard rtl/*.sv tb/*.sv) \
		design.json designs/$(PORT).json scripts/eco_design.py)
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	patch -s -d $(ECO_SOURCES)/rtl -p1 < $(ECO_RTL_PATCH)
	$(if $(ECO_TB_PATCH),patch -s -d $(ECO_SOURCES)/tb -p1 < $(ECO_TB_PATCH))
	python3 scripts/eco_design.py design.json $(ECO_SOURCES) $(ECO_SOURCES)/design.json
	python3 scripts/eco_design.py designs/$(PORT).json $(ECO_SOURCES) $(ECO_SOURCES)/$(PORT).json

# TRIAL ON BOTH LEVELS
# A throwaway change on each level, an inverted read-only status bit, is made in a copy of the
# RTL and synthesized, and the layout follows it by the ECO stage alone. Sign-off's frozen
# check then compares the variant with the released layout. The release does not carry the
# change.
ECO_TRIAL_CHECKS := frozen,equiv,rtl,routing,antenna,drc,lvs,slack
.PHONY: eco-trial eco-trial-port eco-trial-top

eco-trial: eco-trial-port eco-trial-top

# $(call eco_trial_rtl,NAME,RTL_FILES,PATCH,DESIGN_JSON): patched sources, file list and
# the design description that points at them
define eco_trial_rtl
	rm -rf $(ECO_DIR)/$(1) && mkdir -p $(ECO_DIR)/$(1)/rtl
	cp $(2) $(ECO_DIR)/$(1)/rtl/
	patch -d $(ECO_DIR)/$(1)/rtl -p1 < $(3)
	printf '%s\n' $(addprefix $(ECO_DIR)/$(1)/rtl/,$(notdir $(2))) > $(ECO_DIR)/$(1)/rtl_files.f
	python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1])); \
	  patched = lambda f: os.path.join(sys.argv[2], os.path.basename(f)); \
	  d["files"] = [patched(f) if os.path.exists(patched(f)) else f for f in d["files"]]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' $(4) $(ECO_DIR)/$(1)/rtl $(ECO_DIR)/$(1)/design.json
endef

# $(call eco_trial_signoff,CONFIG,NAME,RELEASED_DEF)
eco_trial_signoff = signoff run signoff/$(1) --only $(ECO_TRIAL_CHECKS) --out $(BUILD)/signoff/$(2) \
	-D design=$(ECO_DIR)/$(2)/design.json -D synthesis=$(ECO_DIR)/$(2)/synth.v \
	-D layout=$(ECO_DIR)/$(2)/final.def -D stream=$(ECO_DIR)/$(2)/final.gds -D released=$(3)

eco-trial-port: $(PORT_DIR)/6_final.odb $(PORT_DIR)/final.def $(ECO_CASES)/asrc_port_status.patch \
		$(ECO_CASES)/asrc_port_status.tcl $(ECO_SCRIPTS)
	$(call eco_trial_rtl,trial_port,$(PORT_RTL),$(ECO_CASES)/asrc_port_status.patch,designs/$(PORT).json)
	$(call synthesize,$(PORT),$(ECO_DIR)/trial_port/rtl_files.f,$(PORT_SDC),$(ECO_DIR)/trial_port)
	start=$$(date +%s); \
	$(call spare_eco,$(PORT_ENV),$(PORT_FLOW)/setup.tcl,flow/common/corners.tcl,$(PORT_DIR)/6_final.odb,$(ECO_CASES)/asrc_port_status.tcl,$(ECO_DIR)/trial_port) && \
	$(call eco_gds,$(ECO_DIR)/trial_port,$(PORT_LEFS),$(PORT_GDS_LIBS)) && \
	$(call extract,$(ECO_DIR)/trial_port/final.def,$(SRAM_LEFS),$(ECO_DIR)/trial_port/$(PORT)) && \
	for corner in $(PORT_VIEW_CORNERS); do \
	  $(PORT_ENV) VIEW_DB=$(ECO_DIR)/trial_port/6_final.odb VIEWS=$(ECO_DIR)/trial_port/views CORNER=$$corner \
	    VIEW_SPEF=$(ECO_DIR)/trial_port/$(PORT)_$$corner.spef \
	    $(call layout,$(PORT_FLOW)/views.tcl,$(ECO_DIR)/trial_port/views_$$corner.log) || exit 1; \
	done; \
	echo "ECO stage $$(( $$(date +%s) - start )) s"
	$(call eco_trial_signoff,$(PORT)_eco.toml,trial_port,$(PORT_DIR)/final.def)

eco-trial-top: $(TOP_DIR)/6_final.odb $(TOP_DIR)/final.def $(PORT_DIR)/final.gds $(ECO_CASES)/asrc_top_status.patch \
		$(ECO_CASES)/asrc_top_status.tcl $(ECO_SCRIPTS)
	$(call eco_trial_rtl,trial_top,$(TOP_RTL),$(ECO_CASES)/asrc_top_status.patch,design.json)
	$(call synthesize,$(TOP),$(ECO_DIR)/trial_top/rtl_files.f,$(TOP_SDC),$(ECO_DIR)/trial_top,$(PORT),$(TOP_PORT_LIB))
	start=$$(date +%s); \
	$(call spare_eco,$(TOP_ENV),$(TOP_FLOW)/setup.tcl,$(TOP_FLOW)/corners.tcl,$(TOP_DIR)/6_final.odb,$(ECO_CASES)/asrc_top_status.tcl,$(ECO_DIR)/trial_top) && \
	$(call eco_gds,$(ECO_DIR)/trial_top,$(TOP_LEFS),$(TOP_GDS_LIBS)) && \
	$(call extract,$(ECO_DIR)/trial_top/final.def,$(abspath $(TOP_PORT_LEF)),$(ECO_DIR)/trial_top/$(TOP)) && \
	for corner in slow typ fast; do \
	  $(TOP_ENV) RESULTS=$(ECO_DIR)/trial_top VIEWS=$(ECO_DIR)/trial_top/views CORNER=$$corner \
	    VIEW_SPEF=$(ECO_DIR)/trial_top/$(TOP)_$$corner.spef \
	    $(call layout,$(TOP_FLOW)/views.tcl,$(ECO_DIR)/trial_top/views_$$corner.log) || exit 1; \
	done; \
	echo "ECO stage $$(( $$(date +%s) - start )) s"
	$(call eco_trial_signoff,$(TOP)_eco.toml,trial_top,$(TOP_DIR)/final.def)
