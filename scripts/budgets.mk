.PHONY: partition-budgets partition-budgets-bad

# PARTITION BUDGETS IN FOUR POSITIONS
# The sessions read the inputs that flat timing copied from the sign-off runs, and copy them
# again first, because a flat timing run empties its folder when it starts.
BUDGET_DIR := $(CHECK_DIR)/partition_budgets
BUDGET_INPUTS ?= $(FLAT_DIR)/inputs
BUDGET_FILES := port.v top.v sources.txt $(foreach corner,$(CORNERS),port_$(corner).spef top_$(corner).spef)

# $(call budget_inputs,DIR)
define budget_inputs
	@test -d $(BUDGET_INPUTS) || { echo "FAIL partition-budgets: no inputs in $(BUDGET_INPUTS) (make flat-timing)"; exit 1; }
	rm -rf $(1) && mkdir -p $(1)
	cp $(addprefix $(BUDGET_INPUTS)/,$(BUDGET_FILES)) $(1)/
endef

# $(call budget_run,MODE,CORNER,SDC,INPUTS,RESULTS)
budget_run = $(call flat_run,$(1),$(2),$(3),$(4),$(5),scripts/partition_budgets.tcl)

# The page goes to doc/ only when every slack is met, one page for each top layout.
BUDGET_PAGE := doc/budgets$(TOP_SUFFIX).rst

partition-budgets:
	rm -rf $(BUDGET_DIR) && mkdir -p $(BUDGET_DIR)
	$(call budget_inputs,$(BUDGET_DIR)/inputs)
	@$(foreach run,$(FLAT_RUNS),$(call budget_run,$(firstword $(subst :, ,$(run))),$(lastword $(subst :, ,$(run))),$(TOP_SDC),$(BUDGET_DIR)/inputs,$(BUDGET_DIR)/$(subst :,_,$(run)));)
	python3 scripts/budgets_summary.py $(BUDGET_DIR) $(BUDGET_DIR)/budgets.rst $(FLAT_RUNS) $(if $(TOP_SUFFIX),--level $(TOP_LEVEL))
	cp $(BUDGET_DIR)/budgets.rst $(BUDGET_PAGE)

# The bad case times func at the slow corner with the core period cut to 4 ns.
partition-budgets-bad:
	rm -rf $(BUDGET_DIR)_bad && mkdir -p $(BUDGET_DIR)_bad
	sed -e 's/set core_period 8.680/set core_period 4.000/' $(TOP_SDC) > $(BUDGET_DIR)_bad/short_period.sdc
	grep -q 'set core_period 4.000' $(BUDGET_DIR)_bad/short_period.sdc
	$(call budget_inputs,$(BUDGET_DIR)_bad/inputs)
	$(call budget_run,func,slow,$(BUDGET_DIR)_bad/short_period.sdc,$(BUDGET_DIR)_bad/inputs,$(BUDGET_DIR)_bad/func_slow)
	if python3 scripts/budgets_summary.py $(BUDGET_DIR)_bad $(BUDGET_DIR)_bad/budgets.rst func:slow \
	    > $(BUDGET_DIR)_bad/summary.txt; then \
	  echo "the budget check passed a core period of 4 ns"; exit 1; \
	fi
	grep '^FAIL partition-budgets:.*setup -' $(BUDGET_DIR)_bad/summary.txt

own-checks: partition-budgets
own-checks-bad: partition-budgets-bad
