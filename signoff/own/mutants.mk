# SURVIVING MUTANTS UNDER THE TRACE COMPARE
# Each patch in tests/mutants plants one survivor of the sign-off mutant check in a copy of rtl/, and the bench
# runs and the trace compare against the cached 2.0 side tell whether anything shows it. The report fails only
# where a patch does not apply or a run could not be judged.
MUTANT_PATCHES := $(sort $(wildcard tests/mutants/*.patch))
MUTANT_DIR := $(TRACE_DIR)/mutants

.PHONY: trace-mutants

trace-mutants:
	test -n "$(MUTANT_PATCHES)" || { echo "trace-mutants: no patch in tests/mutants"; exit 1; }
	$(MAKE) --no-print-directory -j $(TRACE_JOBS) \
	    $(foreach number,$(TRACE_RUN_NUMBERS),$(TRACE_REF_DIR)/run$(number)/trace.txt)
	broken=0; \
	for patch in $(MUTANT_PATCHES); do \
	    name=$$(basename $$patch .patch); \
	    folder=$(MUTANT_DIR)/$$name; \
	    rm -rf $$folder && mkdir -p $$folder && cp -r rtl $$folder/rtl; \
	    if ! patch -p1 -s -d $$folder < $$patch; then echo "$$name: the patch does not apply"; broken=$$((broken + 1)); continue; fi; \
	    $(MAKE) --no-print-directory trace-compare TRACE_DESIGN_DIR=$$folder TRACE_RTL_PREFIX=$$folder/ \
	        > $$folder/compare.log 2>&1 || true; \
	    if grep -q -e 'cannot compare' -e "($(TRACE_REF_DIR)/" $$folder/compare.log; then \
	        echo "$$name: a run could not be compared ($$folder/compare.log)"; broken=$$((broken + 1)); continue; fi; \
	    runs=$$(grep -c '^trace run .* events compared' $$folder/compare.log || true); \
	    if [ "$$runs" != "$(words $(TRACE_RUN_NUMBERS))" ]; then \
	        echo "$$name: $$runs of $(words $(TRACE_RUN_NUMBERS)) runs compared ($$folder/compare.log)"; broken=$$((broken + 1)); continue; fi; \
	    for log in $$folder/run*/sim.log; do \
	        if [ "$$(tail -n 1 $$log)" != "BENCH PASS" ] && ! grep -q -x 'BENCH FAIL' $$log; then \
	            echo "$$name: $$log ends without a bench verdict"; broken=$$((broken + 1)); fi; \
	    done; \
	    failing=$$(sed -n "s|^run [0-9]* (\(.*\)) did not pass the bench .*|\1|p" $$folder/compare.log | paste -s -d ' '); \
	    differences=$$(sed -n 's/.* events compared, \([0-9]*\) differences,.*/\1/p' $$folder/compare.log \
	        | awk '{ total += $$1; runs += $$1 > 0 } END { print total + 0 " (" runs + 0 " of $(words $(TRACE_RUN_NUMBERS)) runs)" }'); \
	    first=$$(awk '/^trace run .* [1-9][0-9]* differences/ { run = substr($$0, 7, index($$0, "):") - 6); getline; \
	        sub(/^ +/, ""); gsub(/ +/, " "); print run ": " $$0; exit }' $$folder/compare.log); \
	    if [ "$${differences%% *}" -gt 0 ]; then verdict="the trace compare catches it"; \
	    elif [ -n "$$failing" ]; then verdict="a bench run catches it"; \
	    else verdict="no run and no trace difference shows it"; fi; \
	    echo "$$name: bench runs failing: $${failing:-none}; trace differences: $$differences$${first:+, first $$first}; $$verdict"; \
	done; \
	test $$broken -eq 0
