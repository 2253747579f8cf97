# ELECTROMIGRATION
EM_IR_DIR ?= $(BUILD)/signoff/$(TOP)/ir
EM_DEF ?= $(FINAL_DEF)
EM_NETS ?= VDD VSS
EM_REPORT ?= $(BUILD)/em/em_check.txt
EM_SELFTEST_DIR ?= $(BUILD)/em/selftest

# The IR model takes in the supply pins of cells, pads and memories, so their LEFs are read as well.
EM_PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
EM_TECH_LEF := $(EM_PLATFORM_LEF)/sg13g2_tech.lef
EM_LEFS := $(EM_TECH_LEF) $(EM_PLATFORM_LEF)/sg13g2_stdcell.lef $(EM_PLATFORM_LEF)/sg13g2_io.lef \
    $(EM_PLATFORM_LEF)/bondpad_70x70.lef $(sort $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef))

.PHONY: em-check em-check-selftest

em-check:
	@mkdir -p $(dir $(EM_REPORT))
	python3 signoff/own/em_check.py $(addprefix --lef ,$(EM_LEFS)) --def $(EM_DEF) --report $(EM_REPORT) \
	    $(foreach net,$(EM_NETS),$(EM_IR_DIR)/$(net).current.csv)

# The self-test passes only where the overloaded strap and the row off the metal both fail the check.
em-check-selftest:
	python3 tests/cases/em_overload.py --out $(EM_SELFTEST_DIR) --lef $(EM_TECH_LEF) --check
