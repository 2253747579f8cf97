# POWER BREAKDOWN
# The breakdown reads what a sign-off power run read: its layout database, parasitics, activity, port loads and
# memory views. POWER_RUN is that run's folder, POWER_SECOND_RUN the run over the memory self-test and
# POWER_EARLIER_RUN, where given, the power run of an earlier layout whose clock network is compared.
POWER_RUN ?= $(BUILD)/signoff/$(RELEASE_NAME)
POWER_SECOND_RUN ?= $(BUILD)/signoff/$(RELEASE_NAME)_memtest
POWER_EARLIER_RUN ?=
POWER_DIR ?= $(BUILD)/power

# power_dump: run folder, corner, output folder
power_dump = POWER_RUN=$(abspath $(1)) POWER_CORNER=$(2) POWER_OUT=$(abspath $(3)) \
    openroad -no_init -no_splash -exit -threads 1 signoff/own/power_breakdown.tcl > $(3).log 2>&1 \
    || { grep -h 'power breakdown:' $(3).log || tail -n 5 $(3).log; exit 1; }

.PHONY: power-breakdown power-breakdown-selftest

power-breakdown:
	rm -rf $(POWER_DIR) && mkdir -p $(POWER_DIR)
	$(call power_dump,$(POWER_RUN),typ_1p20V_25C,$(POWER_DIR)/workload) & \
	$(call power_dump,$(POWER_RUN),slow_1p08V_125C,$(POWER_DIR)/workload_slow) & \
	$(call power_dump,$(POWER_SECOND_RUN),typ_1p20V_25C,$(POWER_DIR)/memtest) & \
	$(if $(POWER_EARLIER_RUN),$(call power_dump,$(POWER_EARLIER_RUN),typ_1p20V_25C,$(POWER_DIR)/earlier) &) \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; test $$status -eq 0
	python3 signoff/own/power_breakdown.py $(POWER_DIR)/workload $(POWER_DIR)/breakdown.txt \
	    $(POWER_DIR)/workload_slow $(POWER_DIR)/memtest $(if $(POWER_EARLIER_RUN),$(POWER_DIR)/earlier) \
	    > $(POWER_DIR)/breakdown.log

# The breakdown must stop on a run folder without activity and on an instance table whose first register has
# gained 10 mW, so that it no longer adds up to the timing tool's total.
POWER_TEST_DIR := $(POWER_DIR)_selftest

power-breakdown-selftest:
	rm -rf $(POWER_TEST_DIR) && mkdir -p $(POWER_TEST_DIR)/run
	cp -r $(POWER_RUN)/layout $(POWER_RUN)/parasitics $(POWER_RUN)/power $(POWER_TEST_DIR)/run/
	if POWER_RUN=$(abspath $(POWER_TEST_DIR)/run) POWER_CORNER=typ_1p20V_25C POWER_OUT=$(abspath $(POWER_TEST_DIR)/dump) \
	    openroad -no_init -no_splash -exit -threads 1 signoff/own/power_breakdown.tcl > $(POWER_TEST_DIR)/dump.log 2>&1; then \
	    echo "power breakdown passed without activity"; exit 1; fi
	grep -h 'power breakdown: missing file' $(POWER_TEST_DIR)/dump.log
	mkdir -p $(POWER_TEST_DIR)/heavy
	cp $(POWER_DIR)/workload/pins.tsv $(POWER_DIR)/workload/report_power.txt $(POWER_TEST_DIR)/heavy/
	awk 'BEGIN { FS = OFS = "\t" } $$2 ~ /sdfrbpq/ && !done++ { $$6 += 0.01 } { print }' \
	    $(POWER_DIR)/workload/instances.tsv > $(POWER_TEST_DIR)/heavy/instances.tsv
	if python3 signoff/own/power_breakdown.py $(POWER_TEST_DIR)/heavy $(POWER_TEST_DIR)/heavy.txt \
	    > $(POWER_TEST_DIR)/heavy.log 2>&1; then echo "power breakdown passed an instance table 10 mW heavy"; exit 1; fi
	grep -h 'power breakdown: the instances sum' $(POWER_TEST_DIR)/heavy.log

# UPDATE WINDOW OF RELEASE 2.0
# The update window is new in 2.1, so release 2.0 is measured over it on its own layout, rebuilt by its commit.
# The echo run reads no REVISION, so the bench of 2.1 serves the 2.0 netlist unchanged.
POWER_2P0_DIR := $(BUILD)/signoff/$(TOP)_2p0_update

.PHONY: power-2p0-update

power-2p0-update: release-2.0
	signoff run signoff/$(TOP)_2p1_update.toml -D build=$(abspath $(RELEASES_DIR)/2.0/build) --only power,ir \
	    -j $(SIGNOFF_CORES) --out $(POWER_2P0_DIR)
