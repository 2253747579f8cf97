ROOT := $(abspath ../../..)
include $(ROOT)/tools/tools.mk

BUILD_DIR := $(ROOT)/build/fft

.PHONY: test verilate vectors rom check-model

test:
	cd $(ROOT) && $(call simulate,tests/unit/fft/fft_engine.f,fft_engine_tb,)

# The sign-off bench runs in Verilator, so the unit bench is kept clean there too.
verilate:
	mkdir -p $(BUILD_DIR)/verilator
	cd $(ROOT) && verilator --binary --timing --timescale 1ns/1ps -j 4 --top-module fft_engine_tb \
	    -f tests/unit/fft/fft_engine.f tests/unit/infra/kit_models.vlt -Mdir $(BUILD_DIR)/verilator
	cd $(ROOT) && $(BUILD_DIR)/verilator/Vfft_engine_tb

vectors:
	python3 $(ROOT)/tests/unit/fft/gen_vectors.py $(ROOT)/tests/unit/fft/vectors.hex

rom:
	python3 $(ROOT)/model/fft.py rom $(ROOT)/rtl/fft_twiddle_rom.sv

check-model:
	python3 $(ROOT)/model/fft.py check
