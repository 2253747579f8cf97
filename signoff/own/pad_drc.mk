# PAD RING DRC
# The sign-off DRC takes the kit's pad cells and bond pads as black boxes. This check cuts the pad ring out of
# the final GDS, once with the layout's own shapes and once with the kit cells alone, runs the kit's DRC runner
# on both (its main deck and its maximal deck, without density) and judges the markers with
# signoff/own/pad_drc.py.
PAD_DRC_DIR ?= $(BUILD)/pad_drc
PAD_DRC_GDS ?= $(FINAL_GDS)
PAD_DRC_CORES ?= 8
PAD_DRC_RUNNER := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
PAD_DRC_KIT_GDS := $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/gds/,sg13g2_stdcell.gds sg13g2_io.gds bondpad_70x70.gds)
# Both cuts get every table of the main deck and the maximal deck; density is the sign-off DRC's, on the whole
# die.
PAD_DRC_OPTIONS ?= --no_density
PAD_DRC_KIT_OPTIONS ?= --no_density
# Rule categories that each run must report on, counted on the cuts of the release layout: fewer means that a
# deck or a table did not run.
PAD_DRC_RULES ?= 863
PAD_DRC_KIT_RULES ?= 863

.PHONY: pad-drc pad-drc-selftest pad-drc-planted

# $(1): folder, $(2): GDS, $(3): options of the layout's cut, $(4) and $(5): runner options of the layout's cut
# and of the kit cells' cut, $(6) and $(7): rule categories expected of each. The two runner calls go side by
# side. The runner ends 1 where it found markers, which the judge then counts, and any other code fails.
define pad_drc_run
	rm -rf $(1) && mkdir -p $(1)
	$(PYTHON_EXE) signoff/own/pad_drc.py cut --gds $(2) --settings flow/settings.tcl --kit-gds $(PAD_DRC_KIT_GDS) \
	    --out $(1)/ring.gds $(3)
	$(PYTHON_EXE) signoff/own/pad_drc.py cut --gds $(2) --settings flow/settings.tcl --kit-gds $(PAD_DRC_KIT_GDS) \
	    --out $(1)/ring_kit.gds --kit-only
	{ status=0; python3 $(PAD_DRC_RUNNER) --path=$(abspath $(1))/ring_kit.gds --topcell=sourwood_pad_ring \
	    --run_dir=$(abspath $(1))/ring_kit --mp=$(PAD_DRC_CORES) $(5) > $(1)/ring_kit.log 2>&1 || status=$$?; \
	    echo $$status > $(1)/ring_kit.status; } & \
	status=0; python3 $(PAD_DRC_RUNNER) --path=$(abspath $(1))/ring.gds --topcell=sourwood_pad_ring \
	    --run_dir=$(abspath $(1))/ring --mp=$(PAD_DRC_CORES) $(4) > $(1)/ring.log 2>&1 || status=$$?; \
	echo $$status > $(1)/ring.status; wait
	for cut in ring ring_kit; do \
	    grep -q -x -E '0|1' $(1)/$$cut.status \
	        || { tail -n 20 $(1)/$$cut.log; echo "pad_drc: the runner ended $$(cat $(1)/$$cut.status) on $$cut.gds"; exit 1; }; \
	    grep -q 'Total DRC Run time' $(1)/$$cut.log \
	        || { tail -n 20 $(1)/$$cut.log; echo "pad_drc: the runner did not finish on $$cut.gds"; exit 1; }; \
	    ! grep -E 'generated an exception|Traceback' $(1)/$$cut.log \
	        || { echo "pad_drc: a deck of the runner broke off on $$cut.gds"; exit 1; }; \
	done
	$(PYTHON_EXE) signoff/own/pad_drc.py judge --run-dir $(1)/ring --kit-run-dir $(1)/ring_kit \
	    --settings flow/settings.tcl --report $(1)/pad_drc.txt --expect-rules $(6) --expect-kit-rules $(7)
endef

pad-drc: $(PAD_DRC_GDS)
	$(call pad_drc_run,$(PAD_DRC_DIR),$(PAD_DRC_GDS),,$(PAD_DRC_OPTIONS),$(PAD_DRC_KIT_OPTIONS),$(PAD_DRC_RULES),$(PAD_DRC_KIT_RULES))

# The self-test plants the fault of the grid generator again: a TopVia2 array on a 1.96 um pitch over the
# TopMetal2 core supply pin of one core supply pad cell, whose own array lies on a 2 um pitch. Only the TopVia2
# table runs on the layout's cut, and the check must fail on TV2.a and TV2.b.
pad-drc-selftest: $(PAD_DRC_GDS)
	if $(MAKE) --no-print-directory pad-drc-planted; then echo "the pad ring DRC passed a planted via array"; exit 1; fi
	grep -q '^FAIL rule TV2.a' $(PAD_DRC_DIR)/selftest/pad_drc.txt
	grep -q '^FAIL rule TV2.b' $(PAD_DRC_DIR)/selftest/pad_drc.txt
	@echo "the pad ring DRC fails as it must on a planted via array"

pad-drc-planted:
	$(call pad_drc_run,$(PAD_DRC_DIR)/selftest,$(PAD_DRC_GDS),--plant-via-array,--table=topvia2,--table=pad,4,9)
