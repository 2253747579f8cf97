# ACTIVITY PROBE
# The probe joins the bench through a bind in its own file, so neither the bench nor its file list changes.
# Its window must equal the bench's workload figures to the nanosecond, or the counts cover another span.
PROBE_DIR := $(BUILD)/probe
PROBE_SOURCE := signoff/own/activity_probe.sv
PROBE_LIST := $(PROBE_DIR)/files.f
PROBE_LOG := $(PROBE_DIR)/run.log
PROBE_PLUSARGS := +test=memtest+workload +period_ns=8.695
PROBE_UPDATE_LOG := $(PROBE_DIR)/update.log
PROBE_UPDATE_PLUSARGS := +test=echo +probe_window=update +period_ns=8.695
PROBE_UPDATE_CONFIG := signoff/$(TOP)_2p1_update.toml

.PHONY: activity-probe activity-probe-update

$(PROBE_LIST): $(SIM_LIST) $(PROBE_SOURCE)
	@mkdir -p $(@D)
	cat $(SIM_LIST) > $@
	echo $(PROBE_SOURCE) >> $@

# The probe prints its table after the bench has closed the run, so the bench's last line is the last line
# that is not the probe's.
activity-probe: $(PROBE_LIST)
	status=0; \
	$(call simulate,$(PROBE_LIST),$(BENCH_TOP),$(PROBE_PLUSARGS)) > $(PROBE_LOG) 2>&1 || status=$$?; \
	if [ "$$(grep -v '^PROBE' $(PROBE_LOG) | tail -n 1)" != "BENCH PASS" ] || [ $$status -ne 0 ]; then \
	    grep -h -E '^(ERROR|PROBE FAIL)' $(PROBE_LOG) || tail -n 20 $(PROBE_LOG); \
	    echo "activity-probe: the bench did not pass ($(PROBE_LOG))"; exit 1; fi
	grep -q '^PROBE END$$' $(PROBE_LOG) || { echo "activity-probe: no probe table in $(PROBE_LOG)"; exit 1; }
	start=$$(sed -n 's/^FIGURE workload_start_ns //p' $(PROBE_LOG)); \
	end=$$(sed -n 's/^FIGURE workload_end_ns //p' $(PROBE_LOG)); \
	test -n "$$start" && test -n "$$end" || { echo "activity-probe: the bench printed no workload window"; exit 1; }; \
	grep -q "^PROBE window start_ns $$start end_ns $$end " $(PROBE_LOG) \
	    || { echo "activity-probe: the probe window differs from the bench's $$start to $$end ns"; exit 1; }
	grep '^PROBE' $(PROBE_LOG)

# The update window of the echo run, from the CTRL write that sets run and lms to the LMS_MU write. The power
# and IR checks of the update configuration must take the same bounds, to the picosecond.
config_var = sed -n 's/^$(1) = \(.*\)$$/\1/p' $(2)

activity-probe-update: $(PROBE_LIST)
	status=0; \
	$(call simulate,$(PROBE_LIST),$(BENCH_TOP),$(PROBE_UPDATE_PLUSARGS)) > $(PROBE_UPDATE_LOG) 2>&1 || status=$$?; \
	if [ "$$(grep -v '^PROBE' $(PROBE_UPDATE_LOG) | tail -n 1)" != "BENCH PASS" ] || [ $$status -ne 0 ]; then \
	    grep -h -E '^(ERROR|PROBE FAIL)' $(PROBE_UPDATE_LOG) || tail -n 20 $(PROBE_UPDATE_LOG); \
	    echo "activity-probe-update: the bench did not pass ($(PROBE_UPDATE_LOG))"; exit 1; fi
	grep -q '^PROBE END$$' $(PROBE_UPDATE_LOG) || { echo "activity-probe-update: no probe table in $(PROBE_UPDATE_LOG)"; exit 1; }
	start=$$($(call config_var,from_ns,$(PROBE_UPDATE_CONFIG))); \
	end=$$($(call config_var,to_ns,$(PROBE_UPDATE_CONFIG))); \
	test -n "$$start" && test -n "$$end" || { echo "activity-probe-update: $(PROBE_UPDATE_CONFIG) gives no window"; exit 1; }; \
	grep -q "^PROBE window update exact_start_ns $$start exact_end_ns $$end$$" $(PROBE_UPDATE_LOG) \
	    || { echo "activity-probe-update: the probe window differs from $$start to $$end ns of $(PROBE_UPDATE_CONFIG)"; \
	         grep '^PROBE window' $(PROBE_UPDATE_LOG); exit 1; }
	grep '^PROBE' $(PROBE_UPDATE_LOG)
