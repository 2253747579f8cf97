# SCAN CAPTURE
# Random states are shifted into the stitched netlist, one clock pulses once with scan_en low, and the chain
# contents that come out must equal the next state of the synthesized netlist loaded with the same states.
# The self-test must see the run fail on a copy with one flop's D pin inverted, and on a bench that pulses
# hclk together with clk.
CAPTURE_DIR := $(BUILD)/capture
CAPTURE_NETLIST ?= $(PLACED_NETLIST)
CAPTURE_REFERENCE ?= $(NETLIST)
CAPTURE_SEED ?= 1
CAPTURE_PER_CLOCK ?= 6
CAPTURE_TIMEOUT_S ?= 900
CAPTURE_BENCH := tests/scan/bondpad_70x70.v tests/capture/capture_tb.sv
CAPTURE_REFERENCE_BENCH := tests/capture/capture_cells.v tests/capture/reference_tb.sv
CAPTURE_FAULT := tests/cases/capture_invert.py
CAPTURE_SOURCES := $(CAPTURE_BENCH) $(CAPTURE_REFERENCE_BENCH) $(wildcard tests/capture/*.py) tests/scan/scan_chains.py

# The reference keeps the kit's models for all but its flops, which capture_cells.v replaces, because a
# source file takes precedence over a library file. SIM_NETLIST_FLAGS belongs to the simulator's make
# include and switches the timing of the cell models off. Without it the SRAM models report zero-delay hold
# violations, which reach only the masked read data.
# capture_run: folder, netlist, reference, plusargs of the netlist bench
define capture_run
	rm -rf $(1)
	mkdir -p $(1)
	python3 tests/capture/capture_patterns.py $(2) $(3) --out $(1) --seed $(CAPTURE_SEED) \
	    --per-clock $(CAPTURE_PER_CLOCK)
	printf '%s\n' $(addprefix -v ,$(CELL_MODELS)) tb/memtest_pkg.sv $(BENCH_MODELS) $(CAPTURE_BENCH) $(2) > $(1)/netlist.f
	printf '%s\n' -I$(1) $(addprefix -v ,$(KIT_MODELS)) $(CAPTURE_REFERENCE_BENCH) $(3) > $(1)/reference.f
	start=$$(date +%s); \
	{ status=0; timeout $(CAPTURE_TIMEOUT_S) \
	    $(call simulate,$(1)/netlist.f,capture_tb,$(SIM_NETLIST_FLAGS) $$(cat $(1)/netlist.args) $(4)) \
	    > $(1)/netlist.log 2>&1 || status=$$?; echo $$status > $(1)/netlist.status; } & \
	{ status=0; timeout $(CAPTURE_TIMEOUT_S) \
	    $(call simulate,$(1)/reference.f,reference_tb,$(SIM_NETLIST_FLAGS) $$(cat $(1)/reference.args)) \
	    > $(1)/reference.log 2>&1 || status=$$?; echo $$status > $(1)/reference.status; } & \
	wait; \
	python3 tests/capture/capture_compare.py $(1) --mismatches $(1)/mismatches.txt \
	    --seconds $$(( $$(date +%s) - start )) > $(1)/report.txt || true
	tail -n +3 $(1)/report.txt
endef

# A report without its table, or with a verdict other than the one given, fails.
capture_verdict = grep -q '^ *total ' $(1) && tail -n 1 $(1) | grep -qx 'CAPTURE $(2)'

.PHONY: capture capture-selftest
capture: $(CAPTURE_DIR)/netlist.pass
capture-selftest: $(CAPTURE_DIR)/fault.pass $(CAPTURE_DIR)/double.pass

$(CAPTURE_DIR)/netlist.pass: $(CAPTURE_NETLIST) $(CAPTURE_REFERENCE) $(CAPTURE_SOURCES) FORCE
	rm -f $@
	$(call capture_run,$(CAPTURE_DIR)/netlist,$(CAPTURE_NETLIST),$(CAPTURE_REFERENCE))
	$(call capture_verdict,$(CAPTURE_DIR)/netlist/report.txt,PASS)
	touch $@

# The inverted flop takes the complement of its next state in every capture on clk, so it must be listed
# as a mismatch.
$(CAPTURE_DIR)/fault.pass: $(CAPTURE_NETLIST) $(CAPTURE_REFERENCE) $(CAPTURE_SOURCES) $(CAPTURE_FAULT) FORCE
	rm -rf $@ $(CAPTURE_DIR)/fault_netlist
	python3 $(CAPTURE_FAULT) $(CAPTURE_NETLIST) $(CAPTURE_DIR)/fault_netlist/netlist.v \
	    --name-file $(CAPTURE_DIR)/fault_netlist/register.txt
	$(call capture_run,$(CAPTURE_DIR)/fault,$(CAPTURE_DIR)/fault_netlist/netlist.v,$(CAPTURE_REFERENCE))
	awk -v name="$$(cat $(CAPTURE_DIR)/fault_netlist/register.txt)" \
	    '$$1 == "mismatch" && $$NF == name { print; if (++found == 3) exit }' \
	    $(CAPTURE_DIR)/fault/mismatches.txt | grep .
	$(call capture_verdict,$(CAPTURE_DIR)/fault/report.txt,FAIL)
	touch $@

# With hclk pulsing in the captures on clk, the hclk registers change where the reference holds them.
$(CAPTURE_DIR)/double.pass: $(CAPTURE_NETLIST) $(CAPTURE_REFERENCE) $(CAPTURE_SOURCES) FORCE
	rm -f $@
	$(call capture_run,$(CAPTURE_DIR)/double,$(CAPTURE_NETLIST),$(CAPTURE_REFERENCE),+extra_pulse=hclk)
	grep -m 3 -E '^mismatch +[0-9]+ +clk +[0-9]+ +[0-9]+ +[01] +[01] +hclk' $(CAPTURE_DIR)/double/mismatches.txt
	$(call capture_verdict,$(CAPTURE_DIR)/double/report.txt,FAIL)
	touch $@
