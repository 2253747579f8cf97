# OUTPUT PAD ANTENNAS
# The antenna check runs again on the output pad nets with a copy of the I/O LEF that gives each c2p pin the
# gate area of the pad's level shifters.
PAD_ANTENNA_DIR ?= $(BUILD)/pad_antenna
PAD_ANTENNA_DEF ?= $(FINAL_DEF)
PAD_ANTENNA_MASTER := sg13g2_IOPadOut16mA
PAD_ANTENNA_COUNT := 28
PAD_ANTENNA_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
pad_antenna_lefs = $(PAD_ANTENNA_PLATFORM)/sg13g2_tech.lef $(PAD_ANTENNA_PLATFORM)/sg13g2_stdcell.lef $(1) \
    $(PAD_ANTENNA_PLATFORM)/bondpad_70x70.lef $(sort $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef))

.PHONY: pad-antenna pad-antenna-selftest

# $(1): folder, $(2): DEF, $(3): extra options of the LEF copy
define pad_antenna_run
	@mkdir -p $(1)
	python3 signoff/own/pad_antenna.py --lef $(PAD_ANTENNA_PLATFORM)/sg13g2_io.lef --master $(PAD_ANTENNA_MASTER) \
	    --out $(1)/sg13g2_io_gates.lef $(3)
	PAD_ANTENNA_LEFS="$(call pad_antenna_lefs,$(abspath $(1))/sg13g2_io_gates.lef)" PAD_ANTENNA_DEF=$(abspath $(2)) \
	    PAD_ANTENNA_MASTER=$(PAD_ANTENNA_MASTER) PAD_ANTENNA_COUNT=$(PAD_ANTENNA_COUNT) \
	    PAD_ANTENNA_REPORT=$(abspath $(1))/pad_antenna.txt \
	    openroad -no_init -exit signoff/own/pad_antenna.tcl > $(1)/pad_antenna.log 2>&1 \
	    || { tail -n 5 $(1)/pad_antenna.log; exit 1; }
	tail -n 1 $(1)/pad_antenna.txt
endef

pad-antenna:
	$(call pad_antenna_run,$(PAD_ANTENNA_DIR),$(PAD_ANTENNA_DEF),$(PAD_ANTENNA_OPTIONS))

# A gate area a thousand times smaller makes every long pad net fail, diodes and all, so the self-test
# passes only where the check then fails.
pad-antenna-selftest:
	if $(MAKE) --no-print-directory pad-antenna PAD_ANTENNA_DIR=$(PAD_ANTENNA_DIR)/selftest \
	    PAD_ANTENNA_OPTIONS="--gate-area 0.00366"; then echo "the pad antenna check passed a tiny gate"; exit 1; fi
	@echo "the pad antenna check fails as it must on a tiny gate"
