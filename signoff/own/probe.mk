# ACTIVITY PROBE
# The probe joins the bench through a bind in its own file, so neither the bench nor its file list changes.
# Its window must equal the bench's workload figures to the nanosecond, or the counts cover another span.
PROBE_DIR := $(BUILD)/probe
PROBE_SOURCE := signoff/own/activity_probe.sv
PROBE_LIST := $(PROBE_DIR)/files.f
PROBE_LOG := $(PROBE_DIR)/run.log
PROBE_PLUSARGS := +test=memtest+workload +period_ns=8.695

.PHONY: activity-probe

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
