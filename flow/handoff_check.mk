# HAND-OFF CHECK
# The views are compared with the final DEF, its SPEF and its reports as they stand. None of them is a
# prerequisite, so that make never restamps the layout stages of a signed-off build folder.
HANDOFF_DIR ?= $(BUILD)/handoff
LAYOUT_DIR ?= $(BUILD)/layout
HANDOFF_CHECK_DIR ?= $(BUILD)/handoff_check
HANDOFF_CHECK_SDC ?= $(LAYOUT_SDC)
HANDOFF_FLAT_CORNERS := slow fast
HANDOFF_FLAT := $(foreach corner,$(HANDOFF_FLAT_CORNERS),$(HANDOFF_CHECK_DIR)/flat_$(corner).txt)

# The hand-off holds copies of these files under their own names, and each must equal its source.
HANDOFF_COPY_SOURCES ?= $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC) $(BUS_PLAN_DIR)/bus_plan.rst $(PAD_LIST)
HANDOFF_MODES ?= func shift capture

# handoff_check: hand-off folder, report, options
handoff_check = python3 flow/handoff_check.py --top $(TOP) --handoff $(1) --layout $(LAYOUT_DIR) \
    $(foreach file,$(HANDOFF_COPY_SOURCES),--copy $(notdir $(file))=$(file)) $(addprefix --mode ,$(HANDOFF_MODES)) \
    --report $(2) $(3)
handoff_flat_options = $(foreach corner,$(HANDOFF_FLAT_CORNERS),\
    --flat $(corner)=$(HANDOFF_CHECK_DIR)/flat_$(corner).txt)

.PHONY: handoff-check handoff-check-selftest

# The port paths are timed flat in one OpenROAD session a corner, on the SPEF and SDC that the Liberty of that
# corner was written from.
$(HANDOFF_CHECK_DIR)/flat_%.txt: FORCE
	@mkdir -p $(@D)
	rm -f $@
	LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) HANDOFF_CORNER=$* CHECK_SPEF=$(abspath $(call handoff_spef,$*)) \
	    CHECK_SDC=$(abspath $(HANDOFF_CHECK_SDC)) CHECK_REPORT=$(abspath $@) \
	    openroad -no_init -exit flow/handoff_check.tcl > $(@D)/flat_$*.log 2>&1 \
	    || { tail -n 20 $(@D)/flat_$*.log; exit 1; }
	test -s $@

handoff-check: $(HANDOFF_FLAT)
	$(call handoff_check,$(HANDOFF_DIR),$(HANDOFF_CHECK_DIR)/handoff_check.txt,$(handoff_flat_options))

# HAND-OFF CHECK SELF-TEST
# Each case is a copy of the views, linked file by file, with one fault. The check must end with the exit code
# given (1 for a difference, 2 where it cannot run) and print the line given.
HANDOFF_SELFTEST_DIR := $(HANDOFF_CHECK_DIR)/selftest
HANDOFF_SELFTEST_CASES := no_pin wrong_corner no_lib no_capture

# handoff_check_case: name, exit code, expected line, options
define handoff_check_case
	status=0; $(call handoff_check,$(HANDOFF_SELFTEST_DIR)/$(1),$(HANDOFF_SELFTEST_DIR)/$(1).txt,$(4)) \
	    > $(HANDOFF_SELFTEST_DIR)/$(1).log 2>&1 || status=$$?; \
	cat $(HANDOFF_SELFTEST_DIR)/$(1).log; \
	test $$status -eq $(2) && grep -qF '$(3)' $(HANDOFF_SELFTEST_DIR)/$(1).log \
	    || { echo "handoff check self-test: $(1) ended with $$status, expected $(2) and '$(3)'"; exit 1; }
endef

handoff-check-selftest: $(HANDOFF_FLAT)
	rm -rf $(HANDOFF_SELFTEST_DIR)
	for case in $(HANDOFF_SELFTEST_CASES); do \
	    mkdir -p $(HANDOFF_SELFTEST_DIR)/$$case; \
	    ln -s $(abspath $(HANDOFF_DIR))/* $(HANDOFF_SELFTEST_DIR)/$$case/; \
	done
	rm $(HANDOFF_SELFTEST_DIR)/no_pin/$(TOP).lef
	awk '/^  PIN ring_out_data$$/ { skip = 1 } !skip { print } /^  END ring_out_data$$/ { skip = 0 }' \
	    $(HANDOFF_DIR)/$(TOP).lef > $(HANDOFF_SELFTEST_DIR)/no_pin/$(TOP).lef
	ln -sf $(abspath $(HANDOFF_DIR))/$(TOP)_fast.lib $(HANDOFF_SELFTEST_DIR)/wrong_corner/$(TOP)_slow.lib
	rm $(HANDOFF_SELFTEST_DIR)/no_lib/$(TOP)_fast.lib
	rm $(HANDOFF_SELFTEST_DIR)/no_capture/timing
	mkdir $(HANDOFF_SELFTEST_DIR)/no_capture/timing
	ln -s $(abspath $(HANDOFF_DIR))/timing/* $(HANDOFF_SELFTEST_DIR)/no_capture/timing/
	rm $(HANDOFF_SELFTEST_DIR)/no_capture/timing/13_final_capture_*
	$(call handoff_check_case,no_pin,1,pin ring_out_data of the DEF is missing from the LEF,--no-timing)
	$(call handoff_check_case,wrong_corner,1,slow ring_out_data clock to output max rise from rck: Liberty,\
	    $(handoff_flat_options))
	$(call handoff_check_case,no_lib,2,cannot run: missing,--no-timing)
	$(call handoff_check_case,no_capture,2,lacks the summary of mode capture,--no-timing)
	@echo "handoff check self-test: the four broken copies fail as they must"
