# TRACE COMPARE WITH RELEASE 2.0
# Every bench run is traced on the 2.0 RTL and on the RTL under test, both with today's bench, and the traces
# must be equal but for the REVISION read data. The 2.0 side is kept while its inputs keep their content.
TRACE_DIR := $(BUILD)/trace
TRACE_PROBE := signoff/own/trace_probe.sv
TRACE_COMPARE := signoff/own/trace_compare.py
# The simulator gains little from more threads on this bench (14.4 s for the revision run with one, 12.6 s with
# four), so four runs go side by side with one thread each.
TRACE_JOBS ?= 4
TRACE_SIM_THREADS ?= 1

TRACE_RELEASE := 698fb52
TRACE_REF_DIR := $(TRACE_DIR)/ref
TRACE_REF_SOURCE := $(TRACE_REF_DIR)/source
TRACE_REF_LIST := $(TRACE_REF_DIR)/files.f

# The symbol job and converter port mends made after 2.0 are applied to the 2.0 side too, so that the compare
# still shows every change of function that clock gating made and none that the mends made.
TRACE_REF_PATCH := signoff/own/trace_ref_mends.patch

# The design description of 2.0 predates the bench defines, so the release number is given here. Its
# revision run fails if the number is wrong.
TRACE_REF_DEFINES := REVISION_MAJOR=2 REVISION_MINOR=0

# TRACE_DESIGN_DIR and TRACE_RTL_PREFIX put the side under test on a patched copy of rtl/.
TRACE_DESIGN_DIR ?= $(TRACE_DIR)/design
TRACE_RTL_PREFIX ?=
TRACE_DESIGN_LIST := $(TRACE_DESIGN_DIR)/files.f

TRACE_PLUSARGS := $(shell $(call design_query,print("|".join(d["bench"]["plusargs"]))) 2>/dev/null)
TRACE_RUN_NUMBERS := $(shell $(call design_query,print(*range(1, len(d["bench"]["plusargs"]) + 1))) 2>/dev/null)
TRACE_BENCH_INPUTS := $(BENCH_FILES) $(BENCH_MODELS) $(TRACE_PROBE) $(wildcard tests/cases/*.hex) tools/tools.mk
TRACE_TOP_FILE := $(filter %/$(TOP).sv,$(RTL_FILES))

.PHONY: trace-compare trace-runs trace-selftest

# TRACE RUNS
$(TRACE_REF_SOURCE)/design.json: $(TRACE_REF_DIR)/inputs.md5
	rm -rf $(@D) && mkdir -p $(@D)
	git archive $(TRACE_RELEASE) rtl design.json | tar -x -C $(@D)
	patch -p1 -s -d $(@D) < $(TRACE_REF_PATCH)

$(TRACE_REF_DIR)/inputs.md5: FORCE
	$(call write_stamp,$(TRACE_BENCH_INPUTS) $(TRACE_REF_PATCH),$(TRACE_RELEASE) $(TRACE_REF_DEFINES) $(TRACE_PLUSARGS) $(CELL_MODELS))

$(TRACE_REF_LIST): $(TRACE_REF_SOURCE)/design.json $(TRACE_REF_DIR)/inputs.md5
	printf '%s\n' $(addprefix -I,$(BENCH_INCLUDES)) $(addprefix +define+,$(TRACE_REF_DEFINES)) $(addprefix -v ,$(CELL_MODELS)) > $@
	python3 -c 'import json; d = json.load(open("$<")); \
	    print("\n".join(["-I$(TRACE_REF_SOURCE)/" + path for path in d["inc"] or []] + ["$(TRACE_REF_SOURCE)/" + path for path in d["files"]]))' >> $@
	printf '%s\n' $(BENCH_FILES) $(BENCH_MODELS) $(TRACE_PROBE) >> $@

$(TRACE_DESIGN_LIST): $(SIM_LIST) $(TRACE_BENCH_INPUTS)
	@mkdir -p $(@D)
	sed 's|^rtl/|$(TRACE_RTL_PREFIX)rtl/|' $(SIM_LIST) > $@
	echo $(TRACE_PROBE) >> $@

# trace_run: file list; the run's number is the stem
define trace_run
	@mkdir -p $(@D)
	@echo "trace run $* in $(@D)"
	@plusargs=$$(echo '$(TRACE_PLUSARGS)' | cut -d '|' -f $*); \
	$(call simulate,$(1),$(BENCH_TOP),$$plusargs +period_ns=8.695 +trace_file=$@) > $(@D)/sim.log 2>&1 || true
endef

$(TRACE_REF_DIR)/run%/trace.txt $(TRACE_DESIGN_DIR)/run%/trace.txt: SIM_THREADS = $(TRACE_SIM_THREADS)

$(TRACE_REF_DIR)/run%/trace.txt: $(TRACE_REF_LIST)
	$(call trace_run,$(TRACE_REF_LIST))

$(TRACE_DESIGN_DIR)/run%/trace.txt: $(TRACE_DESIGN_LIST)
	$(call trace_run,$(TRACE_DESIGN_LIST))

trace-runs: $(foreach number,$(TRACE_RUN_NUMBERS),$(TRACE_REF_DIR)/run$(number)/trace.txt \
    $(TRACE_DESIGN_DIR)/run$(number)/trace.txt)

# COMPARE
# A run passes when both sides end in BENCH PASS and their traces are equal but for the allowed REVISION bits.
trace-compare:
	$(MAKE) --no-print-directory -j $(TRACE_JOBS) trace-runs
	failed=0; \
	for number in $(TRACE_RUN_NUMBERS); do \
	    plusargs=$$(echo '$(TRACE_PLUSARGS)' | cut -d '|' -f $$number); \
	    for side in $(TRACE_REF_DIR) $(TRACE_DESIGN_DIR); do \
	        if [ "$$(tail -n 1 $$side/run$$number/sim.log 2>/dev/null)" != "BENCH PASS" ]; then \
	            echo "run $$number ($$plusargs) did not pass the bench ($$side/run$$number/sim.log)"; failed=$$((failed + 1)); fi; \
	    done; \
	    python3 $(TRACE_COMPARE) --run "run $$number ($$plusargs)" --top-file $(TRACE_RTL_PREFIX)$(TRACE_TOP_FILE) \
	        $(TRACE_REF_DIR)/run$$number/trace.txt $(TRACE_DESIGN_DIR)/run$$number/trace.txt || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "trace-compare: $$failed failures against release 2.0 with the mends"; exit 1; fi
	@echo "trace-compare: every run equals release 2.0 with the mends"

# SELF-TEST
# Each patch in tests/trace plants a function change in a copy of rtl/, and the compare must fail on a trace
# difference, not on a run that could not be compared. The compare itself must pass the reference trace of
# the revision run against itself and fail on doctored copies of it.
TRACE_PATCHES := $(sort $(wildcard tests/trace/*.patch))
TRACE_SELFTEST_DIR := $(TRACE_DIR)/selftest

trace-selftest:
	test -n "$(TRACE_PATCHES)" || { echo "trace-selftest: no patch in tests/trace"; exit 1; }
	failed=0; \
	for patch in $(TRACE_PATCHES); do \
	    name=$$(basename $$patch .patch); \
	    folder=$(TRACE_SELFTEST_DIR)/$$name; \
	    rm -rf $$folder && mkdir -p $$folder && cp -r rtl $$folder/rtl; \
	    if ! patch -p1 -s -d $$folder < $$patch; then echo "$$name: the patch does not apply"; failed=$$((failed + 1)); continue; fi; \
	    if $(MAKE) --no-print-directory trace-compare TRACE_DESIGN_DIR=$$folder TRACE_RTL_PREFIX=$$folder/ > $$folder/compare.log 2>&1; then \
	        echo "$$name: trace-compare passed on the planted change"; failed=$$((failed + 1)); \
	    elif grep -q 'cannot compare' $$folder/compare.log || ! grep -q -E '^trace run .* [1-9][0-9]* differences' $$folder/compare.log; then \
	        echo "$$name: trace-compare failed without a trace difference ($$folder/compare.log)"; failed=$$((failed + 1)); \
	    else \
	        echo "$$name: trace-compare fails as it must"; \
	        awk '/^trace run .* [1-9][0-9]* differences/ { shown = 0; print; next } /^trace run/ { shown = 3 } \
	            /^  / && shown < 3 { shown++; print } /did not pass the bench/' $$folder/compare.log; \
	    fi; \
	done; \
	test $$failed -eq 0
	number=$$(echo '$(TRACE_PLUSARGS)' | tr '|' '\n' | grep -n -x -F -- '+test=revision' | cut -d : -f 1); \
	test -n "$$number" || { echo "trace-selftest: no revision run in design.json"; exit 1; }; \
	python3 signoff/own/trace_compare_test.py $(TRACE_REF_DIR)/run$$number/trace.txt $(TRACE_TOP_FILE)
