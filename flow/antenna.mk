.PHONY: antenna-strict antenna-strict-port antenna-strict-top antenna-strict-bad

# STRICT ANTENNA DECK
# The kit's deck takes a gate's diode from its whole net, so a gate whose wire reaches a driver
# or diode only through a higher metal passes. The strict copy counts at each metal only the
# diodes that the metals up to it join. It is made from the installed deck at every run, and
# each edit is counted, so that a changed kit deck fails here instead of running unchanged.
ANTENNA_DIR := $(BUILD)/antenna
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK := $(ANTENNA_DIR)/strict.drc
ANTENNA_STANDING := flow/antenna_standing.txt
ANTENNA_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(SRAM_LEFS) $(TOP_PORT_LEF)
ANTENNA_CASE := tests/cases/antenna_jump

$(ANTENNA_DECK): $(call by_content,$(ANTENNA_DECKS)/antenna.drc)
	mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(first_input) > $@.new
	test "$$(grep -c -F "put('has_diode', 0)" $@.new)" = 1
	test "$$(grep -c -F '{ "d" => diode, var =>' $@.new)" = 1
	test "$$(grep -c -F 'area(d) > 0.16 ? 0 : area(#{var})' $@.new)" = 1
	test "$$(grep -c "^script_dir = '" $@.new)" = 1
	mv $@.new $@

# $(call antenna_deck,GDS,TOPCELL,REPORT)
antenna_deck = rm -f $(3) && klayout -b -r $(ANTENNA_DECK) -rd input=$(abspath $(1)) -rd topcell=$(2) \
	-rd report=$(abspath $(3)) -rd threads=$(THREADS) > $(3:.lyrdb=.log) 2>&1 || { tail -n 20 $(3:.lyrdb=.log); exit 1; }

# $(call antenna_summary,REPORT,LEVEL,STANDING,OPTIONS)
antenna_summary = python3 scripts/antenna_strict.py $(1) --level $(2) --standing $(3) $(4) > $(1:.lyrdb=.txt) \
	|| { cat $(1:.lyrdb=.txt); exit 1; }; cat $(1:.lyrdb=.txt)

# BOTH LEVELS
# Each level's routed GDS is judged against the standing ratios; antenna-strict-top-2x2 judges
# the derivative top. The top's deck reads the
# partitions' own layouts, and a marker inside one is named by its instance there.
antenna-strict:
	status=0; \
	$(MAKE) antenna-strict-port || status=1; \
	$(MAKE) antenna-strict-top || status=1; \
	exit $$status

$(ANTENNA_DIR)/$(PORT).lyrdb: $(call by_content,$(PORT_DIR)/final.gds $(ANTENNA_DECK))
	$(call antenna_deck,$(first_input),$(PORT),$@)

$(ANTENNA_DIR)/$(TOP_LEVEL).lyrdb: $(call by_content,$(TOP_DIR)/final.gds $(PORT_DIR)/final.gds $(ANTENNA_DECK))
	$(call antenna_deck,$(first_input),$(TOP),$@)

antenna-strict-port: $(ANTENNA_DIR)/$(PORT).lyrdb
	$(call antenna_summary,$<,$(PORT),$(ANTENNA_STANDING),--def $(PORT_DIR)/final.def $(addprefix --lef ,$(ANTENNA_LEFS)))

antenna-strict-top: $(ANTENNA_DIR)/$(TOP_LEVEL).lyrdb
	$(call antenna_summary,$<,$(TOP_LEVEL),$(ANTENNA_STANDING),--def $(TOP_DIR)/final.def $(addprefix --lef ,$(ANTENNA_LEFS)) \
	  --block $(PORT)=$(PORT_DIR)/final.def)

# BAD CASES
# Two gates carry 24 um2 of Metal2 each. One reaches its diode on Metal1, the other only
# through Metal3, which the kit's deck passes. The check must fail on the second gate alone,
# pass once its six markers stand, and fail again when one of those rows is removed.
ANTENNA_BAD := $(ANTENNA_DIR)/bad

antenna-strict-bad: $(ANTENNA_DECK)
	mkdir -p $(ANTENNA_BAD)
	$(PYTHON_EXE) $(ANTENNA_CASE)/antenna_jump.py $(ANTENNA_BAD)/antenna_jump.gds
	$(call antenna_deck,$(ANTENNA_BAD)/antenna_jump.gds,antenna_jump,$(ANTENNA_BAD)/antenna_jump.lyrdb)
	if python3 scripts/antenna_strict.py $(ANTENNA_BAD)/antenna_jump.lyrdb --level antenna_jump \
	    --standing /dev/null > $(ANTENNA_BAD)/unlisted.txt; then \
	  cat $(ANTENNA_BAD)/unlisted.txt; echo "the check passed a gate whose diode only Metal3 joins"; exit 1; \
	fi
	cat $(ANTENNA_BAD)/unlisted.txt
	grep -q 'markers on 1 gates' $(ANTENNA_BAD)/unlisted.txt
	grep -q '^FAIL Ant.b_Metal2 0.50,10.25 ratio 371.7' $(ANTENNA_BAD)/unlisted.txt
	python3 scripts/antenna_strict.py $(ANTENNA_BAD)/antenna_jump.lyrdb --level antenna_jump \
	  --standing $(ANTENNA_CASE)/standing.txt
	sed '/Ant.b_Metal2/d' $(ANTENNA_CASE)/standing.txt > $(ANTENNA_BAD)/one_removed.txt
	if python3 scripts/antenna_strict.py $(ANTENNA_BAD)/antenna_jump.lyrdb --level antenna_jump \
	    --standing $(ANTENNA_BAD)/one_removed.txt > $(ANTENNA_BAD)/one_removed_summary.txt; then \
	  cat $(ANTENNA_BAD)/one_removed_summary.txt; echo "the check passed with a standing ratio removed"; exit 1; \
	fi
	grep '^FAIL' $(ANTENNA_BAD)/one_removed_summary.txt
	test "$$(grep -c '^FAIL Ant' $(ANTENNA_BAD)/one_removed_summary.txt)" = 1
