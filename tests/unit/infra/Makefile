ROOT := $(abspath ../../..)
include $(ROOT)/tools/tools.mk

BUILD_DIR := $(ROOT)/build/infra
BENCHES   := ring fifo reset
SEEDS     := 1 2

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS := \
    $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(KIT)/sg13g2_io/verilog/sg13g2_io.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

RTL_FILES := $(shell cd $(ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: test verilate lint

test:
	cd $(ROOT) && for bench in $(BENCHES); do \
	    for seed in $(SEEDS); do \
	        $(call simulate,tests/unit/infra/$$bench.f,$${bench}_tb,--seed $$seed) || exit 1; \
	    done; \
	done

# The sign-off bench runs in Verilator, so the unit benches are kept clean there too.
verilate:
	cd $(ROOT) && for bench in $(BENCHES); do \
	    mkdir -p $(BUILD_DIR)/$$bench && \
	    verilator --binary --timing --timescale 1ns/1ps -j 4 --top-module $${bench}_tb \
	        -f tests/unit/infra/$$bench.f tests/unit/infra/kit_models.vlt -Mdir $(BUILD_DIR)/$$bench && \
	    $(BUILD_DIR)/$$bench/V$${bench}_tb || exit 1; \
	done

# Whole design against the kit's cell, pad and memory models. SPECIFYIGN is
# off because the models' timing blocks mean nothing to a lint run.
lint:
	cd $(ROOT) && verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps -DFUNCTIONAL \
	    --top-module sourwood tests/unit/infra/kit_models.vlt $(RTL_FILES) $(KIT_MODELS)
