# SCAN SHIFT
# The shift bench runs a stitched netlist in shift mode with the PDK cell models and checks every chain
# against the flop count that the tracer reads from the netlist. It must pass on the netlist and fail on
# a copy in which chains 0 and 7 have swapped the scan inputs of two flops. The SRAMs run on the bench's memory
# models, and no BIST enable may be high in shift.
SCAN_DIR := $(BUILD)/scan
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_BENCH := tests/scan/bondpad_70x70.v tests/scan/scan_tb.sv
SCAN_FAULT := tests/cases/scan_swap.py

# scan_run: folder, netlist
define scan_run
	mkdir -p $(1)
	python3 tests/scan/scan_chains.py $(2) --plusargs $(1)/chains.args --report $(1)/chains.txt
	printf '%s\n' $(addprefix -v ,$(CELL_MODELS)) tb/memtest_pkg.sv $(BENCH_MODELS) $(SCAN_BENCH) $(2) > $(1)/files.f
	start=$$(date +%s); \
	$(call simulate,$(1)/files.f,scan_tb,$(SIM_NETLIST_FLAGS) $$(cat $(1)/chains.args)) > $(1)/sim.log 2>&1 || true; \
	echo "simulation time: $$(( $$(date +%s) - start )) s" >> $(1)/sim.log
	grep -E '^(chain|scan shift|simulation time)' $(1)/sim.log || true
endef

scan_verdict = grep -E '^BENCH (PASS|FAIL)$$' $(1) | tail -n 1 | grep -qx 'BENCH $(2)'

.PHONY: scan-shift
scan-shift: $(SCAN_DIR)/netlist.pass $(SCAN_DIR)/fault.pass $(SCAN_DIR)/enable.pass

$(SCAN_DIR)/netlist.pass: $(SCAN_NETLIST) FORCE
	rm -f $@
	$(call scan_run,$(SCAN_DIR)/netlist,$(SCAN_NETLIST))
	$(call scan_verdict,$(SCAN_DIR)/netlist/sim.log,PASS)
	touch $@

# The swapped copy gives chain 0 the tail of chain 7 and the other way round, so each of those outputs
# must show the stream of the other input.
$(SCAN_DIR)/fault.pass: $(SCAN_NETLIST) $(SCAN_FAULT) FORCE
	rm -f $@
	python3 $(SCAN_FAULT) $(SCAN_NETLIST) $(SCAN_DIR)/fault/netlist.v
	$(call scan_run,$(SCAN_DIR)/fault,$(SCAN_DIR)/fault/netlist.v)
	grep -q -E '^chain 0: .* host_tx_data\[7\] out after' $(SCAN_DIR)/fault/sim.log
	grep -q -E '^chain 7: .* host_tx_data\[0\] out after' $(SCAN_DIR)/fault/sim.log
	$(call scan_verdict,$(SCAN_DIR)/fault/sim.log,FAIL)
	touch $@

# With one macro's BIST enable tied high, the memory models see the enable in shift, and the run must fail on it.
$(SCAN_DIR)/enable.pass: $(SCAN_NETLIST) tests/cases/bist_enable_high.py FORCE
	rm -f $@
	python3 tests/cases/bist_enable_high.py $(SCAN_NETLIST) $(SCAN_DIR)/enable/netlist.v
	$(call scan_run,$(SCAN_DIR)/enable,$(SCAN_DIR)/enable/netlist.v)
	grep -q -E '^ERROR: BIST enable of memory 0 port 0 high' $(SCAN_DIR)/enable/sim.log
	$(call scan_verdict,$(SCAN_DIR)/enable/sim.log,FAIL)
	touch $@
