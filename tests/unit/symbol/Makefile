ROOT := $(abspath ../../..)
include $(ROOT)/tools/tools.mk

BUILD_DIR := $(ROOT)/build/symbol
BENCHES   := bit_table_port mapper demapper xtalk_feq
SEEDS     := 1 2

.PHONY: test vectors verilate

# The memory models' timing checks fire on the zero-delay clock, so they are off.
test:
	cd $(ROOT) && for bench in $(BENCHES); do \
	    for seed in $(SEEDS); do \
	        $(call simulate,tests/unit/symbol/$$bench.f,tb_$$bench,--seed $$seed -nospecify) || exit 1; \
	    done; \
	done

vectors:
	python3 gen_vectors.py

verilate:
	cd $(ROOT) && for bench in $(BENCHES); do \
	    mkdir -p $(BUILD_DIR)/$$bench && \
	    verilator --binary --timing --timescale 1ns/1ps -Wno-SPECIFYIGN -j 4 --top-module tb_$$bench \
	        tests/unit/infra/kit_models.vlt -f tests/unit/symbol/$$bench.f -Mdir $(BUILD_DIR)/$$bench && \
	    $(BUILD_DIR)/$$bench/Vtb_$$bench || exit 1; \
	done
