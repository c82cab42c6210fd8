SRAM_MACROS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

include tools/tools.mk

BUILD := build
include flow/content.mk

# EXTRACTION
# The routed DEF is extracted with the kit's rules as sign-off extracts it, and copied for each
# RC corner.
SRAM_LEFS := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
EXTRACT_SCRIPTS := flow/common/extract.tcl flow/common/spef_corners.sh
# $(call extract,DEF,LEFS,PREFIX)
extract = DEF=$(1) LEFS="$(2)" SPEF=$(3).spef openroad -no_init -threads $(THREADS) -exit flow/common/extract.tcl \
	> $(3)_extract.log 2>&1 || { tail -n 20 $(3)_extract.log; exit 1; }; flow/common/spef_corners.sh $(3).spef $(3)
COMMON_FLOW := $(wildcard flow/common/*.tcl)

# PARTITION SOURCES
PORT := asrc_port
PORT_DIR := $(BUILD)/$(PORT)
PORT_SDC := constraints/$(PORT).sdc
PORT_FLOW := flow/$(PORT)
PORT_RTL := \
	rtl/asrc_sram_256x48.sv \
	rtl/asrc_sram_512x32.sv \
	rtl/asrc_sram_256x32.sv \
	rtl/asrc_clock_gate.sv \
	rtl/asrc_clock_mux.sv \
	rtl/asrc_sync.sv \
	rtl/asrc_reset_sync.sv \
	rtl/asrc_mac_lane.sv \
	rtl/asrc_interp.sv \
	rtl/asrc_mixer.sv \
	rtl/asrc_history.sv \
	rtl/asrc_ratio.sv \
	rtl/asrc_ncts.sv \
	rtl/asrc_bist_port.sv \
	rtl/asrc_port.sv
PORT_ENV = NETLIST=$(PORT_DIR)/synth.v SDC=$(PORT_SDC) RESULTS=$(PORT_DIR)
# Read by every layout stage beside its own script
PORT_STAGE_INPUTS = $(PORT_SDC) $(PORT_FLOW)/setup.tcl $(COMMON_FLOW)
EARLY_OUT ?= $(BUILD)/flow/early

.PHONY: synth-port floorplan-port scan-port place-port check-floorplan-port \
	check-floorplan-port-bad early-port equivalence-port picture-port ci tools-check clean-port

# SYNTHESIS
synth-port: $(PORT_DIR)/synth.v $(PORT_DIR)/cells_by_unit.txt

$(PORT_DIR)/synth.v: $(call by_content,$(PORT_RTL) $(PORT_SDC) tools/synth.tcl)
	rm -rf $(PORT_DIR)/stages && mkdir -p $(PORT_DIR)
	printf '%s\n' $(PORT_RTL) > $(PORT_DIR)/rtl_files.f
	$(call synthesize,$(PORT),$(PORT_DIR)/rtl_files.f,$(PORT_SDC),$(PORT_DIR))

$(PORT_DIR)/cells_by_unit.txt: $(call by_content,$(PORT_DIR)/synth.v scripts/cells_by_unit.py)
	python3 scripts/cells_by_unit.py $(first_input) $(SLOW_LIB) > $@
	cat $@

# FLOORPLAN, SCAN AND PLACEMENT
floorplan-port: $(PORT_DIR)/1_floorplan.odb
scan-port: $(PORT_DIR)/2_scan.odb
place-port: $(PORT_DIR)/placed.def

$(PORT_DIR)/1_floorplan.odb: $(call by_content,$(PORT_DIR)/synth.v $(PORT_SDC) $(COMMON_FLOW) \
		$(PORT_FLOW)/setup.tcl $(PORT_FLOW)/floorplan.tcl $(PORT_FLOW)/pins.tcl $(PORT_FLOW)/pdn.tcl doc/pins/$(PORT).csv)
	$(PORT_ENV) $(call layout,$(PORT_FLOW)/floorplan.tcl,$(PORT_DIR)/floorplan.log)
	grep '^OUTLINE\|^PINS\|^MACROS\|^PASS\|^SCAN' $(PORT_DIR)/floorplan.log

$(PORT_DIR)/2_scan.odb: $(call by_content,$(PORT_DIR)/1_floorplan.odb $(PORT_FLOW)/scan.tcl $(PORT_STAGE_INPUTS))
	$(PORT_ENV) $(call layout,$(PORT_FLOW)/scan.tcl,$(PORT_DIR)/scan.log)
	grep '^SCAN' $(PORT_DIR)/scan.log

$(PORT_DIR)/3_place.odb $(PORT_DIR)/placed.def $(PORT_DIR)/placed.v &: \
		$(call by_content,$(PORT_DIR)/2_scan.odb $(PORT_FLOW)/place.tcl $(PORT_STAGE_INPUTS))
	$(PORT_ENV) $(call layout,$(PORT_FLOW)/place.tcl,$(PORT_DIR)/place.log)
	grep '^PASS\|^worst slack\|^tns\|^Design area' $(PORT_DIR)/place.log

# FLOORPLAN AND SCAN TARGETS
# The bad case turns one history memory to R0, which the checker must refuse.
check-floorplan-port: $(PORT_DIR)/placed.def
	DEF=$< SETUP=$(PORT_FLOW)/setup.tcl openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan-port-bad: $(PORT_DIR)/placed.def
	sed -e '/^ *- u_hist0\.u_mem /s/ W ;/ N ;/' $< > $(PORT_DIR)/bad_orientation.def
	grep -q '^ *- u_hist0\.u_mem .* N ;' $(PORT_DIR)/bad_orientation.def
	if DEF=$(PORT_DIR)/bad_orientation.def SETUP=$(PORT_FLOW)/setup.tcl \
	    openroad -no_init -exit scripts/check_floorplan.tcl > $(PORT_DIR)/bad_orientation.log 2>&1; then \
	  echo "the checker passed a history memory turned to R0"; exit 1; \
	fi
	grep '^FAIL' $(PORT_DIR)/bad_orientation.log

# EARLY SIGN-OFF AND EQUIVALENCE
early-port: $(PORT_DIR)/placed.def
	signoff run signoff/$(PORT).toml --early $< --out $(EARLY_OUT)

equivalence-port: $(PORT_DIR)/placed.v
	$(call equivalence,$(PORT),$(PORT_RTL),$(PORT_DIR)/placed.v,$(PORT_DIR)/stages,$(realpath $(PORT_DIR))/equivalence,core_clk stream_clk,scan_out)

# PICTURE
picture-port: $(PORT_DIR)/placed.png

$(PORT_DIR)/placed.png: $(call by_content,$(PORT_DIR)/placed.def scripts/picture.tcl $(PORT_FLOW)/setup.tcl \
		flow/common/read.tcl)
	DEF=$(first_input) SETUP=$(PORT_FLOW)/setup.tcl IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/picture.tcl > $(PORT_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $(PORT_DIR)/picture.log; exit 1; }

# CONTINUOUS INTEGRATION
# The top is placed against views of the placed partition, so CI needs no routing.
CI_OUT := $(BUILD)/ci
.PHONY: ci-function ci-function-top ci-function-port ci-port ci-top ci-top-2x2

ci: ci-function ci-port ci-top ci-top-2x2 regs-equivalence regs-equivalence-bad proofs proofs-bad memory-proofs \
	proof-release-top proof-release-top-bad exit-probes exit-probes-bad gate-edges gate-edges-bad \
	reset-alone-bad bist-idle bist-idle-bad config-follow config-follow-bad bist-stuck-cells \
	bist-stuck-cells-bad coef-load-guard coef-load-guard-bad coef-write-reset coef-write-reset-bad proof-stream-toggle \
	proof-stream-toggle-bad

# The two levels' runs go side by side, since each spends most of its time in the mutant
# benches.
ci-function: ci-function-top ci-function-port

ci-function-top:
	signoff run signoff/asrc_top.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/top

ci-function-port:
	signoff run signoff/$(PORT).toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/port

# REGISTER FILE AGAINST ITS RTL
# Synthesis's bit-level design of the register file with its port slices is proved equal to
# the RTL, register for register. The bad case moves the reset value of one port's latency
# register in the bit-level design's slice. The proof against release 1.0 ended with the
# clock gates of release 1.5, whose core-side copies load on a write commit instead of on
# every core edge, so that their registers no longer match release 1.0's one for one.
# proof-release-regs compares the outputs with release 1.4's instead.
REGS_EQUIVALENCE := $(BUILD)/regs_equivalence
.PHONY: regs-equivalence regs-equivalence-bad regs-equivalence-glitch

regs-equivalence:
	WORK_DIR=$(REGS_EQUIVALENCE)/good tools/regs_equivalence.sh

regs-equivalence-bad:
	mkdir -p $(REGS_EQUIVALENCE)
	sed 's/latency <= 24.d24000;/latency <= 24'"'"'d24001;/' rtl/asrc_cfg_slice.sv > $(REGS_EQUIVALENCE)/bad_slice.sv
	! cmp -s rtl/asrc_cfg_slice.sv $(REGS_EQUIVALENCE)/bad_slice.sv
	if WORK_DIR=$(REGS_EQUIVALENCE)/bad tools/regs_equivalence.sh $(REGS_EQUIVALENCE)/bad_slice.sv; then \
	  echo "the register file passed with a changed reset value"; exit 1; \
	fi

# The same proof with the checker's rule against pulses on crossings, clocks and clears, and
# its bad case. Not in CI: the rule leaves the AXI-to-core transfers undecided.
regs-equivalence-glitch:
	status=0; \
	CONTROL_RULE=on WORK_DIR=$(REGS_EQUIVALENCE)/glitch tools/regs_equivalence.sh || status=1; \
	CONTROL_RULE=on WORK_DIR=$(REGS_EQUIVALENCE)/glitch_bad tools/regs_equivalence.sh $(REGS_EQUIVALENCE)/bad_slice.sv \
	  && { echo "the register file passed with a changed reset value"; status=1; }; \
	exit $$status

ci-port: place-port check-floorplan-port check-floorplan-port-bad early-port equivalence-port

ci-top: place-top check-floorplan-top check-floorplan-top-bad early-top equivalence-top

# The derivative top is laid out from the row layout's netlist, which equivalence-top proves,
# so it has no equivalence run of its own. Its make starts once the row layout is placed, so
# that the two makes never stamp the same inputs at the same time.
ci-top-2x2: place-top
	$(MAKE) TOP_LEVEL=$(TOP_2X2) place-top check-floorplan-top check-floorplan-top-bad \
	  check-floorplan-top-2x2-north-bad early-top

clean-port:
	rm -rf $(PORT_DIR)

# PARTITION BACK END AND TOP LEVEL
include flow/asrc_port/backend.mk
include flow/asrc_top/top.mk

# DERIVATIVE TOP
# The derivative layout asrc_top_2x2 is built by the top's rules with TOP_LEVEL set, as
# make place-top-2x2, gds-top-2x2, signoff-top-2x2 and so on.
TOP_2X2 := asrc_top_2x2
%-top-2x2:
	$(MAKE) TOP_LEVEL=$(TOP_2X2) $*-top

# FLOORPLAN CHECK BAD CASES
# The row layout's bad case, u_port3 moved 9.76 um east, widens the derivative's column
# channel too. The derivative's own bad case turns u_port3 to R0 and takes the VDD strap out
# of the north pin strip, the highest VDD strap on TopMetal2. The checker must refuse both.
.PHONY: check-floorplan-top-bad-2x2 check-floorplan-top-2x2-north-bad

check-floorplan-top-bad-2x2:
	$(MAKE) TOP_LEVEL=$(TOP_2X2) check-floorplan-top-bad

ifeq ($(TOP_LEVEL),$(TOP_2X2))
check-floorplan-top-2x2-north-bad: $(TOP_DIR)/placed.def
	sed -e '/^ *- u_port3 $(PORT) /s/ FS ;/ N ;/' $< | awk ' \
	  NR == FNR { \
	    if ($$1 == "-") net = $$2; \
	    if (net == "VDD" && $$1 == "NEW" && $$2 == "TopMetal2" && $$6 == "STRIPE" && $$9 > top) { top = $$9; line = FNR } \
	    next \
	  } \
	  FNR != line' $< - > $(TOP_DIR)/bad_north.def
	grep -q '^ *- u_port3 $(PORT) .* N ;' $(TOP_DIR)/bad_north.def
	test $$(grep -c 'NEW TopMetal2 .* STRIPE' $(TOP_DIR)/bad_north.def) -eq $$(($$(grep -c 'NEW TopMetal2 .* STRIPE' $<) - 1))
	if DEF=$(TOP_DIR)/bad_north.def $(TOP_CHECK_ENV) \
	    openroad -no_init -exit $(TOP_FLOORPLAN_CHECK) > $(TOP_DIR)/bad_north.log 2>&1; then \
	  echo "the checker passed u_port3 at R0 and a north pin strip without VDD"; exit 1; \
	fi
	grep '^FAIL u_port3 .* R0 (wanted fixed, MX)' $(TOP_DIR)/bad_north.log
	grep '^FAIL north pin strip' $(TOP_DIR)/bad_north.log
else
check-floorplan-top-2x2-north-bad:
	$(MAKE) TOP_LEVEL=$(TOP_2X2) $@
endif

# Any other target of the top level, as make delay-sim-2x2 or spare-list-2x2. The checks and
# simulations of the derivative write to folders whose names end in TOP_SUFFIX (_2x2), beside
# those of the row layout.
TOP_SUFFIX := $(patsubst $(TOP)%,%,$(TOP_LEVEL))
%-2x2:
	$(MAKE) TOP_LEVEL=$(TOP_2X2) $*
include flow/eco/eco.mk
include flow/handoff.mk
include flow/antenna.mk

# SIGN-OFF OF EVERY LEVEL
# The partition signs off first, since the top's levels check reads its run. The own checks
# then run on both levels' routed netlists and sign-off parasitics. The derivative top signs
# off and is checked after the row layout, with its own checks of the top level alone, whose
# BIST and four-state runs are on its netlist. make handoff packs both tops. Every step runs
# even if an earlier one fails, and the target fails if any did.
.PHONY: signoff
# SIGNOFF_FLAGS passes options to every sign-off run, --release --record for a release.
SIGNOFF_FLAGS ?=

signoff:
	status=0; \
	$(MAKE) signoff-port || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) signoff-top-2x2 || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) own-checks-2x2 || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) sim-four-state test-bist-fault || status=1; \
	exit $$status

# PIN ORDER
# The hand-off's pin lists are generated from the routed layouts and committed. Since
# release 1.5 the floorplan of each level places its pins as its list has them, so the lists
# are only rewritten by hand, when a release moves a pin.
.PHONY: pin-order
pin-order: $(PORT_DIR)/final.def $(TOP_DIR)/final.def
	mkdir -p doc/pins
	python3 scripts/pin_order.py $(PORT_DIR)/final.def doc/pins/$(PORT).csv
	python3 scripts/pin_order.py $(TOP_DIR)/final.def doc/pins/$(TOP_LEVEL).csv

# TESTBENCH TARGETS
include tb/bench.mk
include tb/delay.mk

# OWN CHECKS
include scripts/checks.mk
include scripts/tests.mk
include scripts/budgets.mk

# FORMAL PROOFS OF MUTANTS
include formal/formal.mk
include formal/pass_length.mk
include formal/memories.mk
include formal/stamp_ring.mk
include formal/stream_toggle.mk
include formal/release_top.mk
