ROOT := $(abspath ../../..)
include $(ROOT)/tools/tools.mk

BUILD_DIR  := $(ROOT)/build/echo
ECHO_TAPS  := 16 24 28

.PHONY: test verilate vectors

# Every size runs, so that a failing size does not hide the others.
test:
	cd $(ROOT) && status=0; for taps in $(ECHO_TAPS); do \
	    $(call simulate,tests/unit/echo/echo.f,echo_tb,-G ECHO_TAPS=$$taps) || status=1; \
	done; exit $$status

# The sign-off bench runs in Verilator, so the unit bench is kept clean there too.
verilate:
	cd $(ROOT) && status=0; for taps in $(ECHO_TAPS); do \
	    mkdir -p $(BUILD_DIR)/verilator_t$$taps && \
	    verilator --binary --timing --timescale 1ns/1ps -j 4 --top-module echo_tb -GECHO_TAPS=$$taps \
	        -f tests/unit/echo/echo.f tests/unit/infra/kit_models.vlt -Mdir $(BUILD_DIR)/verilator_t$$taps && \
	    $(BUILD_DIR)/verilator_t$$taps/Vecho_tb || status=1; \
	done; exit $$status

vectors:
	python3 $(ROOT)/tests/unit/echo/gen_vectors.py
