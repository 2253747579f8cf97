# WIDE-LINE SPACE RULES
# The kit's deck checks its wide-line space rules (M1.e, M1.f, Mn.e, Mn.f and the recommended TM2.bR) as a
# shielded separation, which reports nothing where both lines are wide, and the sign-off DRC runs that deck.
# signoff/own/wide_space.drc checks the same rules on the whole final GDS with shielding off, with the values
# of the kit's rule table, and signoff/own/wide_space.py judges its result database: any marker fails.
WIDE_SPACE_DIR ?= $(BUILD)/wide_space
WIDE_SPACE_GDS ?= $(FINAL_GDS)
WIDE_SPACE_THREADS ?= 8
WIDE_SPACE_TOP ?= sourwood
WIDE_SPACE_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json

.PHONY: wide-space-drc wide-space-drc-selftest

# $(1): folder, $(2): GDS, $(3): top cell. The deck's log must end with its last rule, and a KLayout error
# stops the check.
define wide_space_run
	rm -rf $(1) && mkdir -p $(1)
	klayout -b -r signoff/own/wide_space.drc -rd input=$(abspath $(2)) -rd topcell=$(3) \
	    -rd report=$(abspath $(1))/wide_space.lyrdb -rd rules=$(WIDE_SPACE_RULES) -rd threads=$(WIDE_SPACE_THREADS) \
	    > $(1)/wide_space.log 2>&1 || { tail -n 20 $(1)/wide_space.log; echo "wide_space: the deck broke off"; exit 1; }
	grep -q '^TM2.bR: [0-9]* markers' $(1)/wide_space.log \
	    || { tail -n 20 $(1)/wide_space.log; echo "wide_space: the deck did not reach its last rule"; exit 1; }
	$(PYTHON_EXE) signoff/own/wide_space.py judge --database $(1)/wide_space.lyrdb --report $(1)/wide_space.txt
endef

wide-space-drc: $(WIDE_SPACE_GDS)
	$(call wide_space_run,$(WIDE_SPACE_DIR),$(WIDE_SPACE_GDS),$(WIDE_SPACE_TOP))

# The self-test layout holds, for each rule, two wide lines 0.02 um closer than the rule, a wide line and a
# narrower one as close, and two wide lines at the rule's space. The check must fail with exactly two places for
# each rule.
wide-space-drc-selftest:
	rm -rf $(WIDE_SPACE_DIR)/selftest && mkdir -p $(WIDE_SPACE_DIR)/selftest
	$(PYTHON_EXE) signoff/own/wide_space.py plant --rules $(WIDE_SPACE_RULES) \
	    --out $(WIDE_SPACE_DIR)/selftest/pairs.gds
	if $(MAKE) --no-print-directory wide-space-drc WIDE_SPACE_DIR=$(WIDE_SPACE_DIR)/selftest/run \
	        WIDE_SPACE_GDS=$(WIDE_SPACE_DIR)/selftest/pairs.gds WIDE_SPACE_TOP=wide_space_selftest; then \
	    echo "the wide-line space check passed the self-test's pairs"; exit 1; fi
	for rule in M1.e M1.f M2.e M2.f M3.e M3.f M4.e M4.f M5.e M5.f TM2.bR; do \
	    grep -q -F "FAIL rule $$rule: 2 places (" $(WIDE_SPACE_DIR)/selftest/run/wide_space.txt \
	        || { echo "wide_space: rule $$rule did not find exactly the two planted pairs"; exit 1; }; \
	done
	@echo "the wide-line space check fails as it must, twice for each rule"
