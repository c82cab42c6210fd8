# CONTENT STAMPS
# A rule that lists its inputs through by_content depends on one stamp for each input, a file
# that holds the input's sha256. The stamp's recipe runs on every call of make but replaces the
# stamp only when the hash differs, and make reads the stamp's date again after the recipe, so
# an input whose date alone moved (a fresh clone, a touch, a copy) remakes nothing.
CONTENT = $(BUILD)/.content

# $(call by_content,FILES)
by_content = $(patsubst %,$(CONTENT)/%.sha256,$(1))

# $(call by_value,VARIABLES), for a choice that make takes when it reads the makefiles
by_value = $(patsubst %,$(CONTENT)/%.value,$(1))

# The first input of a rule whose inputs are stamps, where a recipe would use $<
first_input = $(patsubst $(CONTENT)/%.sha256,%,$<)

# STAMP RULES
# The recipes are marked + so that make -n compares contents too. A file that make -n has not
# made yet is stamped as absent.
hash_input = if [ -e $< ]; then sha256sum $<; else echo "absent $<"; fi > $@.new
replace_if_changed = { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

.PHONY: FORCE FORCE_IN_CHAIN
.NOTINTERMEDIATE: $(CONTENT)/%.sha256 $(CONTENT)/%.value

$(CONTENT)/%.sha256: % FORCE
	+@mkdir -p $(@D) && $(hash_input) && $(replace_if_changed)

# Make uses a pattern rule only once in a chain of implicit rules. The extraction's pattern
# rule makes a stamped file from stamps, so its stamps need this second copy of the rule.
$(CONTENT)/%.sha256: % FORCE_IN_CHAIN
	+@mkdir -p $(@D) && $(hash_input) && $(replace_if_changed)

$(CONTENT)/%.value: FORCE
	+@mkdir -p $(@D) && printf '%s\n' '$($*)' > $@.new && $(replace_if_changed)
