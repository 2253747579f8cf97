# BUS PLAN
# The plan is read from the final DEF and timed on the SPEF that the final timing step extracts for the
# functional mode, one file per corner next to the DEF.
BUS_PLAN_DIR ?= $(LAYOUT_DIR)/bus_plan
BUS_PLAN_DEF ?= $(FINAL_DEF)
BUS_PLAN_TIMING ?= $(filter %_func_summary.txt,$(FINAL_TIMING))
BUS_PLAN_SPEF ?= $(LAYOUT_DIR)/$(notdir $(BUS_PLAN_TIMING:_summary.txt=))
BUS_PLAN_LEFS := $(foreach lef,sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70,\
    --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/$(lef).lef) --lef-dir $(KIT)/sg13g2_sram/lef

.PHONY: bus-plan bus-plan-selftest

$(BUS_PLAN_DIR)/bus_pins.txt: $(BUS_PLAN_DEF) signoff/own/bus_plan.py
	@mkdir -p $(@D)
	python3 signoff/own/bus_plan.py --def $(BUS_PLAN_DEF) $(BUS_PLAN_LEFS) --pins $@

$(BUS_PLAN_DIR)/bus_slack.txt: $(BUS_PLAN_DIR)/bus_pins.txt $(BUS_PLAN_TIMING) signoff/own/bus_slack.tcl
	LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) BUS_DEF=$(abspath $(BUS_PLAN_DEF)) BUS_SPEF_STEM=$(abspath $(BUS_PLAN_SPEF)) \
	    TIMING_SDC=$(abspath $(FUNC_SDC)) BUS_PINS=$(abspath $<) BUS_SLACK=$(abspath $@) \
	    openroad -no_init -exit signoff/own/bus_slack.tcl > $(BUS_PLAN_DIR)/bus_slack.log 2>&1 \
	    || { tail -n 20 $(BUS_PLAN_DIR)/bus_slack.log; exit 1; }

bus-plan: $(BUS_PLAN_DIR)/bus_slack.txt
	python3 signoff/own/bus_plan.py --def $(BUS_PLAN_DEF) $(BUS_PLAN_LEFS) --slack $< --out $(BUS_PLAN_DIR)/bus_plan.rst \
	    --build-dir $(BUILD)

# BUS PLAN SELF-TEST
# Each case gives the exit code that it must end with (0 passes, 1 breaks the plan, 2 cannot be read) and a line
# that the output must hold.
BUS_PLAN_CASES := tests/cases/bus_plan
BUS_PLAN_TEST_DIR := $(BUS_PLAN_DIR)/selftest

# bus_plan_case: name, DEF, exit code, expected line, options
define bus_plan_case
	status=0; python3 signoff/own/bus_plan.py --def $(BUS_PLAN_CASES)/$(2) $(BUS_PLAN_LEFS) $(5) \
	    --out $(BUS_PLAN_TEST_DIR)/$(1).rst > $(BUS_PLAN_TEST_DIR)/$(1).log 2>&1 || status=$$?; \
	cat $(BUS_PLAN_TEST_DIR)/$(1).log; \
	test $$status -eq $(3) && grep -qF '$(4)' $(BUS_PLAN_TEST_DIR)/$(1).log \
	    || { echo "bus plan self-test: $(1) ended with $$status, expected $(3) and '$(4)'"; exit 1; }
endef

bus-plan-selftest:
	@mkdir -p $(BUS_PLAN_TEST_DIR)
	$(call bus_plan_case,station,station_bus.def,0,0 of 1 listed buses fail,--no-timing)
	$(call bus_plan_case,long,long_bus.def,1,u_src.q runs 1.489 mm without a station,--no-timing)
	$(call bus_plan_case,truncated,truncated.def,2,has no closing semicolon,--no-timing)
	python3 signoff/own/bus_plan.py --def $(BUS_PLAN_CASES)/station_bus.def $(BUS_PLAN_LEFS) \
	    --pins $(BUS_PLAN_TEST_DIR)/station_pins.txt
	{ head -n 1 $(BUS_PLAN_TEST_DIR)/station_pins.txt; echo "layout $$(realpath $(BUS_PLAN_CASES)/station_bus.def)"; \
	    cat $(BUS_PLAN_CASES)/negative_slack.txt; } > $(BUS_PLAN_TEST_DIR)/negative_slack.txt
	$(call bus_plan_case,slack,station_bus.def,1,setup slack at the slow corner is -0.250 ns,\
	    --slack $(BUS_PLAN_TEST_DIR)/negative_slack.txt)
