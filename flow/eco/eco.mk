# METAL-ONLY ECO ON SPARE CELLS
# A metal-only fix is a change list that rewires spare cells on a level's routed database,
# which make rebuilds from the frozen RTL and scripts. The stage connects the change on the
# final database, routes a copy read from its DEF and compares the result with the final DEF.
ECO_DIR := $(BUILD)/eco
# Routing layers whose shapes and vias a fix leaves as released. Both the connection step and
# the comparison take this list, and each takes a via's layers from the kit's technology.
ECO_HELD_LAYERS := Metal5 TopMetal1 TopMetal2
ECO_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# STAGE
# Connection on the final database, routing on a copy read from its DEF, and a comparison
# with the final DEF. Any of the three stops the stage.
# $(call eco_stage,ENVIRONMENT,SETUP,CORNERS,RELEASED_DIR,CHANGES,STAGE_DIR,HELD_LAYERS), one command
eco_stage = rm -rf $(6) && mkdir -p $(6) && \
	$(1) SETUP=$(2) CORNERS=$(3) ECO_BASE=$(4)/6_final.odb ECO_CHANGES=$(5) ECO_OUT=$(6) ECO_HELD_LAYERS="$(7)" \
	  $(call layout,flow/eco/connect.tcl,$(6)/connect.log) && \
	$(1) SETUP=$(2) CORNERS=$(3) ECO_OUT=$(6) ECO_HELD_LAYERS="$(7)" $(call layout,flow/eco/route.tcl,$(6)/route.log) && \
	grep -h '^ECO' $(6)/connect.log $(6)/route.log && \
	python3 flow/eco/compare.py $(4)/final.def $(6)/connected.def $(6)/routed.def $(6)/route_list.txt \
	  --lef $(ECO_TECH_LEF) --held $(7) > $(6)/compare.log; status=$$?; cat $(6)/compare.log; exit $$status

# $(call eco_port_stage,RELEASED_DIR,CHANGES,STAGE_DIR,HELD_LAYERS), on the partition
eco_port_stage = $(call eco_stage,$(PORT_ENV),$(PORT_FLOW)/setup.tcl,flow/common/corners.tcl,$(1),$(2),$(3),$(4))

# STOPS OF THE STAGE
# The stage first takes a test change on the partition's final layout, which must pass: a
# spare inverter reads a net with wiring on a held layer and drives a spare NAND gate. Each
# bad input must then stop the stage with its own message: change lists that name a missing
# spare or pin, move a pin twice, take a spare that the test change took (on the test
# change's result), add, move or remove a cell, cut a net with wiring on a held layer, join
# two gates with no driver (an antenna, which the router mends with a diode), join two far
# outputs (a route over Metal5), or block a pin (router violations); and a routed DEF of the
# test change that lost a Metal5 piece of its branch net's released wiring.
ECO_STOP_CASES := tests/cases/eco_stops
ECO_STOP_DIR := $(ECO_DIR)/stops
ECO_TEST := $(ECO_STOP_DIR)/test_change
ECO_TEST_RESULT := $(ECO_STOP_DIR)/test_result
.PHONY: eco-stops

# $(call eco_stop,NAME,RELEASED_DIR,HELD_LAYERS,EXPECTED)
define eco_stop
	if ( $(call eco_port_stage,$(2),$(ECO_STOP_CASES)/$(1).tcl,$(ECO_STOP_DIR)/$(1),$(3)) ) \
	    > $(ECO_STOP_DIR)/$(1).log 2>&1; then \
	  echo "the ECO stage passed the bad input $(1)"; exit 1; \
	fi
	cat $(ECO_STOP_DIR)/$(1)/*.log | grep -m 1 'ECO STOP: $(4)'
endef

eco-stops: $(PORT_DIR)/6_final.odb $(PORT_DIR)/final.def
	rm -rf $(ECO_STOP_DIR) && mkdir -p $(ECO_STOP_DIR)
	( $(call eco_port_stage,$(PORT_DIR),$(ECO_STOP_CASES)/changes.tcl,$(ECO_TEST),$(ECO_HELD_LAYERS)) ) \
	  > $(ECO_STOP_DIR)/test_change.log 2>&1 || { cat $(ECO_STOP_DIR)/test_change.log; exit 1; }
	cat $(ECO_STOP_DIR)/test_change.log
	mkdir -p $(ECO_TEST_RESULT)
	cp $(ECO_TEST)/routed.odb $(ECO_TEST_RESULT)/6_final.odb
	cp $(ECO_TEST)/routed.def $(ECO_TEST_RESULT)/final.def
	$(call eco_stop,missing_spare,$(PORT_DIR),$(ECO_HELD_LAYERS),no instance)
	$(call eco_stop,missing_pin,$(PORT_DIR),$(ECO_HELD_LAYERS),.* has no pin)
	$(call eco_stop,moved_twice,$(PORT_DIR),$(ECO_HELD_LAYERS),.* is moved twice)
	$(call eco_stop,used_spare,$(ECO_TEST_RESULT),$(ECO_HELD_LAYERS),spare .* is in use)
	$(call eco_stop,added_cell,$(PORT_DIR),$(ECO_HELD_LAYERS),the change added cell)
	$(call eco_stop,moved_cell,$(PORT_DIR),$(ECO_HELD_LAYERS),the change moved or resized cell)
	$(call eco_stop,removed_cell,$(PORT_DIR),$(ECO_HELD_LAYERS),the change removed cell)
	$(call eco_stop,held_wiring,$(PORT_DIR),$(ECO_HELD_LAYERS),.* would lose wiring on held layers)
	$(call eco_stop,antenna,$(PORT_DIR),Metal4 $(ECO_HELD_LAYERS),the router added cells against antennas)
	$(call eco_stop,held_route,$(PORT_DIR),$(ECO_HELD_LAYERS),net eco_probe changes on a held layer)
	$(call eco_stop,router,$(PORT_DIR),$(ECO_HELD_LAYERS),the router left)
	mkdir -p $(ECO_STOP_DIR)/lost_wiring
	NET="$$(awk '$$1 == "branch" { print $$2; exit }' $(ECO_TEST)/route_list.txt)" awk ' \
	  function plain(name) { gsub(/\\/, "", name); return name } \
	  $$1 == "-" && plain($$2) == plain(ENVIRON["NET"]) { net = 1 } \
	  net && /^ *NEW Metal5 / && !done { done = 1; next } \
	  /;$$/ { net = 0 } { print }' $(ECO_TEST)/routed.def > $(ECO_STOP_DIR)/lost_wiring/routed.def
	[ $$(diff $(ECO_TEST)/routed.def $(ECO_STOP_DIR)/lost_wiring/routed.def | grep -c '^<') -eq 1 ]
	if python3 flow/eco/compare.py $(PORT_DIR)/final.def $(ECO_TEST)/connected.def \
	    $(ECO_STOP_DIR)/lost_wiring/routed.def $(ECO_TEST)/route_list.txt --lef $(ECO_TECH_LEF) \
	    --held $(ECO_HELD_LAYERS) > $(ECO_STOP_DIR)/lost_wiring.log 2>&1; then \
	  echo "the comparison passed a branch net that lost released wiring"; exit 1; \
	fi
	grep 'ECO STOP: net .* lost' $(ECO_STOP_DIR)/lost_wiring.log
	grep 'ECO STOP: net .* changes on a held layer' $(ECO_STOP_DIR)/lost_wiring.log
