# HAND-OFF PACKAGE
# What chip integration receives for each level, gathered under build/handoff/LEVEL/ from the
# flow's own outputs: the merged GDS with its fill cells, the LEF abstract, Liberty and SPEF
# at the slow, typical and fast corners, the final netlist, and the constraints of each
# sign-off mode at each corner. The partition also hands over its port registers' mean clock
# arrival beside each Liberty view. Files are copied, so that a later rebuild of a level
# cannot change the package under its MANIFEST.txt, which lists every file with its size and
# sha256. Nothing here is committed.
# The derivative top's package holds the same views of its own layout, under the cell name
# asrc_top_2x2 in every view, in build/handoff/asrc_top_2x2/. Only the hand-off copies are
# renamed: the layout and its sign-off keep the module asrc_top.
.PHONY: handoff handoff-top handoff-check handoff-check-top handoff-check-bad handoff-names-bad \
	pin-order-check pin-order-check-top pin-order-check-bad

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func bist shift
PORT_HANDOFF := $(HANDOFF_DIR)/$(PORT)
TOP_HANDOFF := $(HANDOFF_DIR)/$(TOP_LEVEL)

# $(call handoff_views,DESIGN): the files that the views rules write
handoff_views = $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef)
# $(call handoff_sdcs,DESIGN): one SDC a mode and corner, such as asrc_port_func_fast.sdc
handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(mode)_$(corner).sdc))

PORT_HANDOFF_VIEWS := $(call handoff_views,$(PORT)) $(foreach corner,$(HANDOFF_CORNERS),$(PORT)_$(corner).latency)
PORT_HANDOFF_NAMES := $(PORT).gds $(PORT).v $(PORT_HANDOFF_VIEWS) $(call handoff_sdcs,$(PORT))
TOP_HANDOFF_VIEWS := $(call handoff_views,$(TOP_LEVEL))
TOP_HANDOFF_NAMES := $(TOP_LEVEL).gds $(TOP_LEVEL).v $(TOP_HANDOFF_VIEWS) $(call handoff_sdcs,$(TOP_LEVEL))

# Both top layouts are packed, the second even if the first fails.
handoff:
	status=0; \
	$(MAKE) $(PORT_HANDOFF)/MANIFEST.txt $(TOP_HANDOFF)/MANIFEST.txt handoff-check || status=1; \
	$(MAKE) TOP_LEVEL=$(TOP_2X2) handoff-top || status=1; \
	exit $$status

handoff-top: $(TOP_HANDOFF)/MANIFEST.txt handoff-check-top

# COPIES
# Written under a temporary name and renamed, so that a stopped copy leaves no whole-looking file.
handoff_copy = mkdir -p $(@D) && cp $(first_input) $@.part && mv $@.part $@
# A top layout other than the row's is copied with the block's name changed to its own.
TOP_RENAME := $(if $(TOP_SUFFIX),scripts/handoff_names.py)
top_handoff_copy = $(if $(TOP_SUFFIX),mkdir -p $(@D) && python3 scripts/handoff_names.py rename $(TOP) $(TOP_LEVEL) \
	$(first_input) $@.part && mv $@.part $@,$(handoff_copy))

$(PORT_HANDOFF)/$(PORT).gds: $(call by_content,$(PORT_DIR)/final.gds)
	$(handoff_copy)
$(PORT_HANDOFF)/$(PORT).v: $(call by_content,$(PORT_DIR)/final.v)
	$(handoff_copy)
$(addprefix $(PORT_HANDOFF)/,$(PORT_HANDOFF_VIEWS)): $(PORT_HANDOFF)/%: $(call by_content,$(PORT_VIEWS)/%)
	$(handoff_copy)

$(TOP_HANDOFF)/$(TOP_LEVEL).gds: $(call by_content,$(TOP_DIR)/final.gds $(TOP_RENAME))
	$(top_handoff_copy)
$(TOP_HANDOFF)/$(TOP_LEVEL).v: $(call by_content,$(TOP_DIR)/final.v $(TOP_RENAME))
	$(top_handoff_copy)
$(addprefix $(TOP_HANDOFF)/,$(TOP_HANDOFF_VIEWS)): $(TOP_HANDOFF)/$(TOP_LEVEL)%: \
		$(call by_content,$(TOP_VIEWS)/$(TOP)% $(TOP_RENAME))
	$(top_handoff_copy)

# CONSTRAINTS BY MODE AND CORNER
# One layout session a mode and corner: the final database with the kit's libraries and the
# views' extraction of that corner, the committed SDC read in that mode with the tree taken
# as built, and write_sdc. The port budgets come out with the register nearest that corner's
# mean clock arrival as their reference pin, found by the helper that sign-off also sources.
HANDOFF_SDC_SCRIPTS := scripts/mode_sdc.tcl /opt/signoff/sdc.tcl flow/common/corners.tcl flow/common/parasitics.tcl
# $(call sdc_mode,STEM) and $(call sdc_corner,STEM), for a stem such as func_fast
sdc_mode = $(firstword $(subst _, ,$(1)))
sdc_corner = $(lastword $(subst _, ,$(1)))

$(addprefix $(PORT_HANDOFF)/,$(call handoff_sdcs,$(PORT))): $(PORT_HANDOFF)/$(PORT)_%.sdc: $(call by_content,$(PORT_DIR)/6_final.odb \
		$(foreach corner,$(HANDOFF_CORNERS),$(PORT_VIEWS)/$(PORT)_$(corner).lib $(PORT_VIEWS)/$(PORT)_$(corner).spef) \
		$(PORT_SDC) $(PORT_FLOW)/setup.tcl $(HANDOFF_SDC_SCRIPTS))
	mkdir -p $(@D) $(HANDOFF_LOGS)
	DESIGN=$(PORT) DB=$(PORT_DIR)/6_final.odb SPEF=$(PORT_VIEWS)/$(PORT)_$(call sdc_corner,$*).spef SDC=$(PORT_SDC) \
	  MODE=$(call sdc_mode,$*) CORNER=$(call sdc_corner,$*) OUT=$@.part \
	  $(call layout,scripts/mode_sdc.tcl,$(HANDOFF_LOGS)/$(PORT)_$*.log)
	mv $@.part $@
	grep '^REFERENCE\|^SDC' $(HANDOFF_LOGS)/$(PORT)_$*.log

$(addprefix $(TOP_HANDOFF)/,$(call handoff_sdcs,$(TOP_LEVEL))): $(TOP_HANDOFF)/$(TOP_LEVEL)_%.sdc: $(call by_content,$(TOP_DIR)/6_final.odb \
		$(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/$(TOP)_$(corner).spef) $(TOP_SDC) $(TOP_STAGES)/setup.tcl $(TOP_SETUP) \
		$(TOP_STAGES)/corners.tcl $(TOP_PORT_VIEW_FILES) $(HANDOFF_SDC_SCRIPTS) $(TOP_RENAME))
	mkdir -p $(@D) $(HANDOFF_LOGS)
	DESIGN=$(TOP) SETUP=$(TOP_SETUP) DB=$(TOP_DIR)/6_final.odb SPEF=$(TOP_VIEWS)/$(TOP)_$(call sdc_corner,$*).spef SDC=$(TOP_SDC) \
	  MODE=$(call sdc_mode,$*) CORNER=$(call sdc_corner,$*) OUT=$@.sdc.part \
	  PORT_VIEWS=$(TOP_PORT_VIEWS) $(call layout,scripts/mode_sdc.tcl,$(HANDOFF_LOGS)/$(TOP_LEVEL)_$*.log)
	$(if $(TOP_SUFFIX),python3 scripts/handoff_names.py rename $(TOP) $(TOP_LEVEL) $@.sdc.part $@.part && rm $@.sdc.part,mv $@.sdc.part $@.part)
	mv $@.part $@
	grep '^REFERENCE\|^SDC' $(HANDOFF_LOGS)/$(TOP_LEVEL)_$*.log

# MANIFEST
# A file in the folder that the package does not name fails, rather than being listed or
# left unlisted.
# $(call manifest,FOLDER,NAMES)
define manifest
	rm -f $(1)/*.part
	extra=$$(ls -A $(1) | grep -v -x -F -e MANIFEST.txt $(addprefix -e ,$(2))); \
	  if [ -n "$$extra" ]; then echo "$(1) holds files that the hand-off does not name:" $$extra; exit 1; fi
	cd $(1) && { \
	  echo "# $(notdir $(1)) hand-off: file, size in bytes, sha256"; \
	  for file in $(2); do \
	    printf '%-24s %10s  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1) || exit 1; \
	  done; } > MANIFEST.txt.part && mv MANIFEST.txt.part MANIFEST.txt
	cat $(1)/MANIFEST.txt
endef

$(PORT_HANDOFF)/MANIFEST.txt: $(call by_content,$(addprefix $(PORT_HANDOFF)/,$(PORT_HANDOFF_NAMES)))
	$(call manifest,$(PORT_HANDOFF),$(PORT_HANDOFF_NAMES))

$(TOP_HANDOFF)/MANIFEST.txt: $(call by_content,$(addprefix $(TOP_HANDOFF)/,$(TOP_HANDOFF_NAMES)))
	$(call manifest,$(TOP_HANDOFF),$(TOP_HANDOFF_NAMES))

# READ-BACK OF THE CONSTRAINTS
# Each SDC is read in a fresh OpenSTA session on the level's hand-off netlist, with the kit's
# Liberty of its own corner and, at the top, the partition's hand-off Liberty of that corner.
# Any error or warning fails, and so does a constraint that does not come out of the session
# as it went in.
HANDOFF_CHECK_DIR := $(HANDOFF_DIR)/check$(TOP_SUFFIX)
# The kit's corners as flow/common/corners.tcl names them; the memories are characterized at
# -55 C where the cells are at -40 C.
handoff_cell_corner = $(word 2,$(subst :, ,$(filter $(1):%,slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C)))
handoff_macro_corner = $(word 2,$(subst :, ,$(filter $(1):%,slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m55C)))
handoff_cell_lib = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(call handoff_cell_corner,$(1)).lib
port_check_libs = $(call handoff_cell_lib,$(1)) $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_$(call handoff_macro_corner,$(1)).lib)
top_check_libs = $(call handoff_cell_lib,$(1)) $(PORT_HANDOFF)/$(PORT)_$(1).lib

# $(call read_back,DESIGN,NETLIST,LIBS,SDC,WORK): passes only on the script's PASS line
read_back = ( DESIGN=$(1) NETLIST=$(2) LIBS="$(3)" SDC=$(4) WORK=$(5) \
	sta -no_init -no_splash -exit scripts/read_sdc_check.tcl > $(5)_$(basename $(notdir $(4))).log 2>&1; \
	status=$$?; grep '^PASS\|^FAIL' $(5)_$(basename $(notdir $(4))).log || tail -n 20 $(5)_$(basename $(notdir $(4))).log; \
	[ $$status -eq 0 ] && grep -q '^PASS' $(5)_$(basename $(notdir $(4))).log )

# $(call top_read_back,CORNER,MODE)
top_read_back = $(call read_back,$(TOP_LEVEL),$(TOP_HANDOFF)/$(TOP_LEVEL).v,$(call top_check_libs,$(1)),$(TOP_HANDOFF)/$(TOP_LEVEL)_$(2)_$(1).sdc,$(HANDOFF_CHECK_DIR)/$(1))
HANDOFF_TOP_CHECK_INPUTS := scripts/read_sdc_check.tcl scripts/handoff_names.py \
	$(addprefix $(TOP_HANDOFF)/,$(TOP_HANDOFF_NAMES)) \
	$(foreach corner,$(HANDOFF_CORNERS),$(PORT_HANDOFF)/$(PORT)_$(corner).lib)

handoff-check: $(HANDOFF_TOP_CHECK_INPUTS) $(addprefix $(PORT_HANDOFF)/,$(PORT).v $(call handoff_sdcs,$(PORT)))
	rm -rf $(HANDOFF_CHECK_DIR) && mkdir -p $(HANDOFF_CHECK_DIR)
	status=0; \
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES), \
	  $(call read_back,$(PORT),$(PORT_HANDOFF)/$(PORT).v,$(call port_check_libs,$(corner)),$(PORT_HANDOFF)/$(PORT)_$(mode)_$(corner).sdc,$(HANDOFF_CHECK_DIR)/$(corner)) || status=1; \
	  $(call top_read_back,$(corner),$(mode)) || status=1;)) \
	python3 scripts/handoff_names.py check $(TOP_LEVEL) $(addprefix $(TOP_HANDOFF)/,$(TOP_HANDOFF_NAMES)) || status=1; \
	exit $$status

# The top's package alone, with the name of the block in every view.
handoff-check-top: $(HANDOFF_TOP_CHECK_INPUTS)
	rm -rf $(HANDOFF_CHECK_DIR) && mkdir -p $(HANDOFF_CHECK_DIR)
	status=0; \
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(call top_read_back,$(corner),$(mode)) || status=1;)) \
	python3 scripts/handoff_names.py check $(TOP_LEVEL) $(addprefix $(TOP_HANDOFF)/,$(TOP_HANDOFF_NAMES)) || status=1; \
	exit $$status

# The bad case renames the port out_ready in the first constraint of the partition's func SDC
# of the fast corner that names it, which the check must refuse as a name that matches nothing.
HANDOFF_BAD_DIR := $(HANDOFF_DIR)/check_bad

handoff-check-bad: scripts/read_sdc_check.tcl $(PORT_HANDOFF)/$(PORT).v $(PORT_HANDOFF)/$(PORT)_func_fast.sdc
	rm -rf $(HANDOFF_BAD_DIR) && mkdir -p $(HANDOFF_BAD_DIR)
	sed -e '0,/\[get_ports {out_ready}\]/s//[get_ports {out_readx}]/' $(PORT_HANDOFF)/$(PORT)_func_fast.sdc \
	  > $(HANDOFF_BAD_DIR)/renamed_port.sdc
	[ $$(grep -c 'get_ports {out_readx}' $(HANDOFF_BAD_DIR)/renamed_port.sdc) -eq 1 ]
	if $(call read_back,$(PORT),$(PORT_HANDOFF)/$(PORT).v,$(call port_check_libs,fast),$(HANDOFF_BAD_DIR)/renamed_port.sdc,$(HANDOFF_BAD_DIR)/fast); then \
	  echo "the check passed an SDC that names a port out_readx"; exit 1; \
	fi
	grep -q "^FAIL.*'out_readx' not found" $(HANDOFF_BAD_DIR)/fast_renamed_port.log

# The names' bad case gives the check the top's LEF and slow Liberty as the layout wrote them,
# which name the block asrc_top, against the derivative's name.
handoff-names-bad: scripts/handoff_names.py $(TOP_VIEWS)/$(TOP).lef $(TOP_VIEWS)/$(TOP)_slow.lib
	mkdir -p $(HANDOFF_BAD_DIR)
	if python3 scripts/handoff_names.py check $(TOP_2X2) $(TOP_VIEWS)/$(TOP).lef $(TOP_VIEWS)/$(TOP)_slow.lib \
	    > $(HANDOFF_BAD_DIR)/names$(TOP_SUFFIX).txt; then \
	  echo "the name check passed views that name the block $(TOP) as $(TOP_2X2)"; exit 1; \
	fi
	cat $(HANDOFF_BAD_DIR)/names$(TOP_SUFFIX).txt
	grep -q '^FAIL handoff-names: $(TOP).lef: MACRO gives $(TOP),' $(HANDOFF_BAD_DIR)/names$(TOP_SUFFIX).txt
	grep -q '^FAIL handoff-names: $(TOP)_slow.lib: cell gives $(TOP),' $(HANDOFF_BAD_DIR)/names$(TOP_SUFFIX).txt

# PIN ORDER CHECK
# Compares the routed DEF of each level with its committed pin order. Both levels are checked
# even if the first fails.
pin-order-check: $(PORT_DIR)/final.def $(TOP_DIR)/final.def scripts/pin_order.py
	status=0; \
	python3 scripts/pin_order.py --check $(PORT_DIR)/final.def doc/pins/$(PORT).csv || status=1; \
	python3 scripts/pin_order.py --check $(TOP_DIR)/final.def doc/pins/$(TOP_LEVEL).csv || status=1; \
	exit $$status

pin-order-check-top: $(TOP_DIR)/final.def scripts/pin_order.py
	python3 scripts/pin_order.py --check $(TOP_DIR)/final.def doc/pins/$(TOP_LEVEL).csv

# The bad case swaps the names of core_clk and axi_clk, two pins of one edge (north in the row
# layout, west in the derivative), which the check must refuse as both out of order and moved.
pin-order-check-bad: $(TOP_DIR)/final.def scripts/pin_order.py
	sed -e '/^PINS /,/^END PINS/{s/^    - core_clk + NET core_clk /    - SWAP + NET SWAP /;' \
	  -e 's/^    - axi_clk + NET axi_clk /    - core_clk + NET core_clk /;' \
	  -e 's/^    - SWAP + NET SWAP /    - axi_clk + NET axi_clk /}' $< > $(TOP_DIR)/swapped_pins.def
	[ $$(diff $< $(TOP_DIR)/swapped_pins.def | grep -c '^> *- \(core_clk\|axi_clk\) + NET') -eq 2 ]
	if python3 scripts/pin_order.py --check $(TOP_DIR)/swapped_pins.def doc/pins/$(TOP_LEVEL).csv \
	    > $(TOP_DIR)/swapped_pins.log 2>&1; then \
	  echo "the check passed a DEF with core_clk and axi_clk swapped"; exit 1; \
	fi
	cat $(TOP_DIR)/swapped_pins.log
	grep -q '^FAIL order: core_clk ' $(TOP_DIR)/swapped_pins.log
	grep -q '^FAIL order: axi_clk ' $(TOP_DIR)/swapped_pins.log

own-checks: pin-order-check
own-checks-bad: pin-order-check-bad handoff-check-bad
