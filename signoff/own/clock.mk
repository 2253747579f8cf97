# CLOCK TREES
# The trees are measured on the final DEF with the SPEF that the final timing step extracts for each mode and
# corner. With CLOCK_SPEF_DIR empty the wires are estimated from placement, as for 9_cts.def.
CLOCK_BUILD ?= $(BUILD)
CLOCK_DEF ?= $(CLOCK_BUILD)/layout/final.def
CLOCK_SPEF_DIR ?= $(CLOCK_BUILD)/layout
CLOCK_SPEF_STEM ?= 13_final
CLOCK_REPORT ?= $(CLOCK_BUILD)/clock/clock_tree.txt
CLOCK_RECORD ?= $(basename $(CLOCK_REPORT)).rst
CLOCK_SDC_DIR ?= constraints
CLOCK_MODES ?= func shift capture
CLOCK_CORNERS ?= slow fast
CLOCK_PARTS_DIR = $(dir $(CLOCK_REPORT))parts

# One OpenROAD session per mode and corner, each with only its own corner's Liberty.
clock_run = LAYOUT_DIR=$(abspath $(dir $(CLOCK_DEF))) CLOCK_BUILD=$(abspath $(CLOCK_BUILD)) \
    openroad -no_init -exit -threads 4 signoff/own/clock_tree.tcl

.PHONY: clock-report clock-report-selftest

# CLOCK_RECORD=runs/clock_tree.rst writes the record of the run into runs/.
clock-report:
	@mkdir -p $(CLOCK_PARTS_DIR) $(dir $(CLOCK_RECORD))
	rm -f $(CLOCK_PARTS_DIR)/*.data
	for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	    part=$(abspath $(CLOCK_PARTS_DIR))/$${mode}_$${corner}; \
	    CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_DEF=$(abspath $(CLOCK_DEF)) \
	    CLOCK_SDC=$(abspath $(CLOCK_SDC_DIR))/$(TOP)_$$mode.sdc CLOCK_OUT=$$part \
	    CLOCK_SPEF=$(if $(CLOCK_SPEF_DIR),$(abspath $(CLOCK_SPEF_DIR))/$(CLOCK_SPEF_STEM)_$${mode}_$${corner}.spef) \
	    $(clock_run) > $$part.log 2>&1 || { grep -h 'clock report:' $$part.log || tail -n 5 $$part.log; exit 1; }; \
	done; done
	CLOCK_PARTS="$(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(abspath $(CLOCK_PARTS_DIR))/$(mode)_$(corner).data))" \
	    CLOCK_REPORT=$(abspath $(CLOCK_REPORT)) CLOCK_RECORD=$(abspath $(CLOCK_RECORD)) \
	    $(clock_run) > $(CLOCK_PARTS_DIR)/summary.log 2>&1 \
	    || { grep -h 'clock report:' $(CLOCK_PARTS_DIR)/summary.log || tail -n 5 $(CLOCK_PARTS_DIR)/summary.log; exit 1; }
	@sed -n '1,/^$$/p;/^mode/,/^$$/p' $(CLOCK_REPORT)

# CLOCK REPORT SELF-TEST
# The small layout holds a clock port wired straight to ten flops, one buffered to two leaves and one with
# no load. The report must pass on the buffered clock and stop on each of the others and on a missing SPEF.
CLOCK_CASES := tests/cases
CLOCK_TEST_DIR := $(CLOCK_BUILD)/clock/selftest

# clock_case: name, SDC, SPEF, exit code, expected line
define clock_case
	status=0; CLOCK_MODE=func CLOCK_CORNER=slow CLOCK_DEF=$(abspath $(CLOCK_CASES)/clock_trees.def) \
	    CLOCK_SDC=$(abspath $(CLOCK_CASES)/$(2)) CLOCK_SPEF=$(3) CLOCK_OUT=$(abspath $(CLOCK_TEST_DIR))/$(1) \
	    CLOCK_BUILD=$(abspath $(CLOCK_TEST_DIR)) LAYOUT_DIR=$(abspath $(CLOCK_TEST_DIR)) \
	    openroad -no_init -exit -threads 4 signoff/own/clock_tree.tcl > $(CLOCK_TEST_DIR)/$(1).log 2>&1 || status=$$?; \
	grep -h -F '$(5)' $(CLOCK_TEST_DIR)/$(1).log $(CLOCK_TEST_DIR)/$(1).txt 2>/dev/null || true; \
	{ if [ $(4) -eq 0 ]; then test $$status -eq 0; else test $$status -ne 0; fi; } \
	    && grep -q -F '$(5)' $(CLOCK_TEST_DIR)/$(1).log $(CLOCK_TEST_DIR)/$(1).txt 2>/dev/null \
	    || { echo "clock report self-test: $(1) ended with $$status, expected $(4) and '$(5)'"; exit 1; }
endef

clock-report-selftest:
	@rm -rf $(CLOCK_TEST_DIR) && mkdir -p $(CLOCK_TEST_DIR)
	$(call clock_case,buffered,clock_buffered.sdc,,0,levels 1 to 1)
	$(call clock_case,unbuffered,clock_unbuffered.sdc,,1,clock clk is not built: net clk drives 10 sinks)
	$(call clock_case,idle,clock_idle.sdc,,1,clock idle_clk has no sinks)
	$(call clock_case,no_spef,clock_buffered.sdc,$(abspath $(CLOCK_TEST_DIR))/absent.spef,1,missing file)
