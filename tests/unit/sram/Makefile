ROOT := $(abspath ../../..)
include $(ROOT)/tools/tools.mk

BUILD_DIR := $(ROOT)/build/sram
RUNS      := +seed=1 +seed=2 +seed=3 "+seed=4 +absent_fault"

.PHONY: test selftest verilate

# Each run must pass, and the run with a read bit stuck in one model must fail.
test: selftest
	cd $(ROOT) && number=0; for plusargs in $(RUNS); do \
	    number=$$((number + 1)); log=$(BUILD_DIR)/run$$number.log; \
	    $(call simulate,tests/unit/sram/sram.f,sram_tb,$$plusargs) > $$log 2>&1 || exit 1; \
	    echo "$$plusargs: $$(tail -n 2 $$log | head -n 1)"; grep -q '^PASS sram_tb' $$log || exit 1; \
	done

selftest:
	mkdir -p $(BUILD_DIR)
	cd $(ROOT) && if $(call simulate,tests/unit/sram/sram.f,sram_tb,+seed=1 +read_fault) > $(BUILD_DIR)/fault.log 2>&1 \
	    && grep -q '^PASS sram_tb' $(BUILD_DIR)/fault.log; then \
	    echo "the memory model comparison passed a stuck read bit"; exit 1; fi
	grep -m 2 'ERROR' $(BUILD_DIR)/fault.log
	@echo "the memory model comparison fails as it must on a stuck read bit"

verilate:
	cd $(ROOT) && mkdir -p $(BUILD_DIR)/obj && \
	    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 4 --top-module sram_tb \
	        tests/unit/infra/kit_models.vlt -f tests/unit/sram/sram.f -Mdir $(BUILD_DIR)/obj && \
	    for plusargs in $(RUNS); do $(BUILD_DIR)/obj/Vsram_tb $$plusargs || exit 1; done && \
	    if $(BUILD_DIR)/obj/Vsram_tb +seed=1 +read_fault; then echo "the comparison passed a stuck read bit"; exit 1; fi
