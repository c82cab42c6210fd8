# RELEASE 1.4 AT THE TOP'S PORTS
# The register file with its slices, the capture and the BIST controller, each with its
# clock gates and scan_en low, must give every output of release 1.4's RTL in every cycle
# from a reset on. Release 1.4's files are written from git into each proof's build folder,
# with _release added to their module names. The AXI registers load on every other core
# edge (DIVIDED CLOCK in flow.tcl).
RELEASE := 3a5add9
RELEASE_PROOFS := $(FORMAL)/release
RELEASE_REGS := $(RELEASE_PROOFS)/regs
RELEASE_REGS_BAD := $(RELEASE_PROOFS)/regs_bad
RELEASE_CAPTURE := $(RELEASE_PROOFS)/capture
RELEASE_CAPTURE_BAD := $(RELEASE_PROOFS)/capture_bad
RELEASE_MBIST := $(RELEASE_PROOFS)/mbist
RELEASE_MBIST_BAD := $(RELEASE_PROOFS)/mbist_bad
RELEASE_GATE := $(CURDIR)/rtl/asrc_clock_gate.sv $(FORMAL_CELLS)

.PHONY: proof-release-top proof-release-top-bad proof-release-regs proof-release-regs-bad \
	proof-release-capture proof-release-capture-bad proof-release-mbist proof-release-mbist-bad

proof-release-top: proof-release-regs proof-release-capture proof-release-mbist
proof-release-top-bad: proof-release-regs-bad proof-release-capture-bad proof-release-mbist-bad

own-checks: proof-release-top
own-checks-bad: proof-release-top-bad

# $(call release_copy,RTL,COPY,LINES)
# Release 1.4's RTL with every module and the slice's instance renamed, which must change
# exactly LINES lines.
release_copy = git show $(RELEASE):$(1) | sed -e 's/^module \(asrc_[a-z_]*\) /module \1_release /' \
	  -e 's/^\( *\)asrc_cfg_slice \#(/\1asrc_cfg_slice_release \#(/' > $(2) && \
	test "$$(git show $(RELEASE):$(1) | diff - $(2) | grep -c '^>')" = $(3)

# $(call release_regs_copy,DIR)
release_regs_copy = $(call release_copy,rtl/asrc_regs.sv,$(1)/asrc_regs_release.sv,2) && \
	$(call release_copy,rtl/asrc_cfg_slice.sv,$(1)/asrc_cfg_slice_release.sv,1)
release_regs_sources = $(CURDIR)/$(1)/asrc_regs_release.sv $(CURDIR)/$(1)/asrc_cfg_slice_release.sv

# REGISTER FILE
# The bad case loads the core-side configuration copies on a write commit alone, without the
# cycles after a reset (design review case P3). After a core reset the copies then stay
# cleared until the next write, where release 1.4's take the AXI registers' values back.
RELEASE_REGS_RTL := $(CURDIR)/rtl/asrc_cfg_slice.sv $(CURDIR)/rtl/asrc_regs.sv
RELEASE_REGS_EDIT := s/^\(  assign config_load   = commit_seen\) || !settle\[1\];/\1;/

proof-release-regs:
	$(call formal_prove,release_regs,$(RELEASE_REGS),$(RELEASE_GATE) $(RELEASE_REGS_RTL) \
	  $(call release_regs_sources,$(RELEASE_REGS)),$(call release_regs_copy,$(RELEASE_REGS)))

proof-release-regs-bad:
	$(call formal_prove,release_regs,$(RELEASE_REGS_BAD),$(RELEASE_GATE) $(CURDIR)/rtl/asrc_cfg_slice.sv \
	  $(CURDIR)/$(RELEASE_REGS_BAD)/asrc_regs.sv $(call release_regs_sources,$(RELEASE_REGS_BAD)), \
	  $(call release_regs_copy,$(RELEASE_REGS_BAD)) && \
	  $(call formal_edit,rtl/asrc_regs.sv,$(RELEASE_REGS_EDIT),$(RELEASE_REGS_BAD)/asrc_regs.sv)); \
	test $$? -eq 3

# CAPTURE AND BROADCAST
# The bad case opens the capture gate only while bist_hold is low, so that a frame taken in
# the cycle that raises the hold is broadcast with the sample of the frame before.
RELEASE_CAPTURE_EDIT := s/^  assign capture_load = take || !live;/  assign capture_load = (take \&\& !bist_hold) || !live;/

proof-release-capture:
	$(call formal_prove,release_capture,$(RELEASE_CAPTURE),$(RELEASE_GATE) $(CURDIR)/rtl/asrc_capture.sv \
	  $(CURDIR)/$(RELEASE_CAPTURE)/asrc_capture_release.sv, \
	  $(call release_copy,rtl/asrc_capture.sv,$(RELEASE_CAPTURE)/asrc_capture_release.sv,1))

proof-release-capture-bad:
	$(call formal_prove,release_capture,$(RELEASE_CAPTURE_BAD),$(RELEASE_GATE) \
	  $(CURDIR)/$(RELEASE_CAPTURE_BAD)/asrc_capture.sv $(CURDIR)/$(RELEASE_CAPTURE_BAD)/asrc_capture_release.sv, \
	  $(call release_copy,rtl/asrc_capture.sv,$(RELEASE_CAPTURE_BAD)/asrc_capture_release.sv,1) && \
	  $(call formal_edit,rtl/asrc_capture.sv,$(RELEASE_CAPTURE_EDIT),$(RELEASE_CAPTURE_BAD)/asrc_capture.sv)); \
	test $$? -eq 3

# BIST CONTROLLER
# The bad case opens the gate of the partition bus registers only in the march, so that
# the bus misses the enable, drain and disable phases.
RELEASE_MBIST_EDIT := s/^  assign bus_load = busy || !live;/  assign bus_load = state == MARCH || !live;/

proof-release-mbist:
	$(call formal_prove,release_mbist,$(RELEASE_MBIST),$(RELEASE_GATE) $(CURDIR)/rtl/asrc_mbist.sv \
	  $(CURDIR)/$(RELEASE_MBIST)/asrc_mbist_release.sv, \
	  $(call release_copy,rtl/asrc_mbist.sv,$(RELEASE_MBIST)/asrc_mbist_release.sv,1))

proof-release-mbist-bad:
	$(call formal_prove,release_mbist,$(RELEASE_MBIST_BAD),$(RELEASE_GATE) \
	  $(CURDIR)/$(RELEASE_MBIST_BAD)/asrc_mbist.sv $(CURDIR)/$(RELEASE_MBIST_BAD)/asrc_mbist_release.sv, \
	  $(call release_copy,rtl/asrc_mbist.sv,$(RELEASE_MBIST_BAD)/asrc_mbist_release.sv,1) && \
	  $(call formal_edit,rtl/asrc_mbist.sv,$(RELEASE_MBIST_EDIT),$(RELEASE_MBIST_BAD)/asrc_mbist.sv)); \
	test $$? -eq 3
