# TIMING WITH METAL FILL
# The sign-off extraction leaves the fill out, so every mode is timed again here on a copy of the final DEF
# that carries the fill of the GDS. The check fails on a negative slack with or without the fill.
PYTHON_EXE ?= python3
FILL_DIR ?= $(BUILD)/fill
FILL_GDS ?= $(FINAL_GDS)
FILL_BASE_DEF ?= $(LAYOUT_DIR)/13_final.def
FILL_DEF := $(FILL_DIR)/13_final_fill.def
FILL_REPORT := $(FILL_DIR)/fill_timing.txt
FILL_MODES := func shift capture

.PHONY: fill-timing fill-timing-selftest

$(FILL_DEF): $(FILL_GDS) $(FILL_BASE_DEF) signoff/own/fill_def.py
	@mkdir -p $(FILL_DIR)
	$(PYTHON_EXE) signoff/own/fill_def.py --gds $(FILL_GDS) --def $(FILL_BASE_DEF) --out $@

$(FILL_DIR)/reports/13_final_fill_%_summary.txt: $(FILL_DEF) flow/final_timing.tcl
	$(call final_timing_run,$(FILL_DIR),$*,$(FILL_DEF),13_final_fill_$*)

fill-timing: $(FINAL_TIMING) $(foreach mode,$(FILL_MODES),$(FILL_DIR)/reports/13_final_fill_$(mode)_summary.txt)
	python3 signoff/own/fill_table.py --out $(FILL_REPORT) \
	    $(foreach mode,$(FILL_MODES),--without $(LAYOUT_DIR)/reports/13_final_$(mode)_summary.txt \
	    --with $(FILL_DIR)/reports/13_final_fill_$(mode)_summary.txt)
	@cat $(FILL_REPORT)

# The self-test passes only where the fill copy fails on a GDS without fill and the table fails on a
# negative slack.
FILL_SELFTEST_DIR := $(BUILD)/fill/selftest

fill-timing-selftest:
	@mkdir -p $(FILL_SELFTEST_DIR)
	$(PYTHON_EXE) tests/cases/fill_empty.py $(FILL_SELFTEST_DIR)/empty.gds
	if $(PYTHON_EXE) signoff/own/fill_def.py --gds $(FILL_SELFTEST_DIR)/empty.gds \
	    --def tests/cases/pad_list_good.def --out $(FILL_SELFTEST_DIR)/empty.def; then \
	    echo "the fill copy passed a GDS without fill"; exit 1; fi
	if python3 signoff/own/fill_table.py --out $(FILL_SELFTEST_DIR)/table.txt \
	    --without tests/cases/fill_summary_good.txt --with tests/cases/fill_summary_negative.txt; then \
	    echo "the fill table passed a negative slack"; exit 1; fi
	@echo "the fill check fails as it must on both bad inputs"
