# FOUR-STATE CHECK
# The bench run xcheck fails when a control output is unknown after reset. It must pass on the RTL
# and fail on a copy whose ring delay line has lost its reset, which shows that the check can fire.
XCHECK_DIR := $(BUILD)/xcheck
XCHECK_FAULT := tests/cases/xcheck_ring_reset.patch

.PHONY: xcheck
xcheck: $(XCHECK_DIR)/rtl.pass $(XCHECK_DIR)/fault.pass

$(XCHECK_DIR)/rtl.pass: $(SIM_LIST) FORCE
	mkdir -p $(@D)
	rm -f $@
	$(call simulate,$(SIM_LIST),$(BENCH_TOP),+test=xcheck +period_ns=8.695) > $(@D)/rtl.log 2>&1 || true
	grep '^xcheck:' $(@D)/rtl.log
	tail -n 1 $(@D)/rtl.log | grep -qx 'BENCH PASS'
	touch $@

$(XCHECK_DIR)/fault.pass: $(RTL_FILES) $(BENCH_FILES) $(XCHECK_FAULT) FORCE
	rm -rf $(XCHECK_DIR)/fault $@
	mkdir -p $(XCHECK_DIR)/fault/rtl
	cp $(RTL_FILES) $(XCHECK_DIR)/fault/rtl/
	patch -p1 -d $(XCHECK_DIR)/fault < $(XCHECK_FAULT)
	printf '%s\n' $(addprefix +define+,$(BENCH_DEFINES)) $(addprefix -v ,$(CELL_MODELS)) \
	    $(addprefix $(XCHECK_DIR)/fault/,$(RTL_FILES)) $(BENCH_FILES) $(BENCH_MODELS) > $(XCHECK_DIR)/fault/files.f
	$(call simulate,$(XCHECK_DIR)/fault/files.f,$(BENCH_TOP),+test=xcheck +period_ns=8.695) \
	    > $(XCHECK_DIR)/fault.log 2>&1 || true
	grep -m 3 'is unknown' $(XCHECK_DIR)/fault.log
	tail -n 1 $(XCHECK_DIR)/fault.log | grep -qx 'BENCH FAIL'
	touch $@
