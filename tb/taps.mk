# ECHO_TAPS RANGE
# The bench never overrides a parameter, so each size runs on a copy of the RTL whose default is edited.
TAPS_VALUES := 24 28
TAPS_DIR := $(BUILD)/taps

.PHONY: taps
taps: $(foreach taps,$(TAPS_VALUES),$(TAPS_DIR)/$(taps)/workload.pass)

# The pass mark is a file of its own, so the log of a failed run is kept.
$(TAPS_DIR)/%/workload.pass: $(RTL_FILES) $(BENCH_FILES) FORCE
	rm -rf $(@D)
	mkdir -p $(@D)/rtl
	cp $(RTL_FILES) $(@D)/rtl/
	sed -i -E 's/(parameter int ECHO_TAPS = )[0-9]+/\1$*/' $(@D)/rtl/sourwood.sv $(@D)/rtl/sourwood_core.sv
	grep -q 'parameter int ECHO_TAPS = $*' $(@D)/rtl/sourwood.sv
	grep -q 'parameter int ECHO_TAPS = $*' $(@D)/rtl/sourwood_core.sv
	printf '%s\n' $(addprefix +define+,$(BENCH_DEFINES)) $(addprefix -v ,$(CELL_MODELS)) $(addprefix $(@D)/,$(RTL_FILES)) \
	    $(BENCH_FILES) $(BENCH_MODELS) > $(@D)/files.f
	$(call simulate,$(@D)/files.f,$(BENCH_TOP),+test=workload +echo_taps=$* +period_ns=8.695) > $(@D)/workload.log 2>&1 || true
	sed -n 's/^FIGURE/ECHO_TAPS $* &/p' $(@D)/workload.log
	tail -n 1 $(@D)/workload.log | grep -qx 'BENCH PASS'
	touch $@
