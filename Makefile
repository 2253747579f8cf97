include tools/tools.mk

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD := build
TOP := sourwood
RELEASE_NAME := $(TOP)_2p1
CONFIG := signoff/$(RELEASE_NAME).toml
FUNC_SDC := constraints/$(TOP)_func.sdc
SHIFT_SDC := constraints/$(TOP)_shift.sdc
CAPTURE_SDC := constraints/$(TOP)_capture.sdc

# DESIGN DESCRIPTION
design_query = python3 -c 'import json; d = json.load(open("design.json")); $(1)'

RTL_FILES := $(shell $(call design_query,print(" ".join(d["files"]))) 2>/dev/null)
RTL_INCLUDES := $(shell $(call design_query,print(" ".join(d["inc"] or []))) 2>/dev/null)
BENCH_TOP := $(shell $(call design_query,print(d["bench"]["top"])) 2>/dev/null)
BENCH_FILES := $(shell $(call design_query,print(" ".join(d["bench"]["files"]))) 2>/dev/null)
BENCH_INCLUDES := $(shell $(call design_query,print(" ".join(d["bench"]["inc"] or []))) 2>/dev/null)
BENCH_DEFINES := $(shell $(call design_query,print(" ".join(d["bench"].get("defines") or []))) 2>/dev/null)

# Until the design description lands, every RTL file is read.
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(sort $(wildcard rtl/*.sv))
endif

.PHONY: all rtl lint lint-selftest sim revision-selftest unit synth sizes equivalence final-equivalence early floorplan-check ci signoff \
    signoff-only drc-extra clean FORCE
all: synth

# CONTENT STAMPS
# A stamp is rewritten only when the checksum of its inputs changes, so stages rerun on content and not on dates.
define write_stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo '$(2)'; } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# RTL
RTL_LIST := $(BUILD)/rtl/files.f

$(BUILD)/rtl/files.md5: FORCE
	$(call write_stamp,$(RTL_FILES),$(RTL_FILES) $(RTL_INCLUDES))

$(RTL_LIST): $(BUILD)/rtl/files.md5
	printf '%s\n' $(addprefix -I,$(RTL_INCLUDES)) $(RTL_FILES) > $@

rtl: $(RTL_LIST)

# KIT MODELS
# The chip bench runs with its own memory models in place of the kit's, since they carry the faults and
# checks of the memory self-test. Lint and the netlist simulations read the kit's.
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODELS := $(KIT)/sg13g2_sram/verilog
CELL_MODELS := \
    $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(KIT)/sg13g2_io/verilog/sg13g2_io.v
BENCH_MODELS := tb/sram_models.sv
KIT_MODELS := \
    $(CELL_MODELS) \
    $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v

# LINT
# Both readers see the kit models as libraries. Verilator warnings count only where they point into rtl/,
# since the kit models carry their own.
LINT_LIST := $(BUILD)/rtl/lint.f

$(LINT_LIST): $(RTL_LIST) Makefile
	printf '%s\n' $(addprefix -v ,$(KIT_MODELS)) > $@
	cat $(RTL_LIST) >> $@

# Verilator must exit 0 and print its closing report, so a missing, crashed or cut-short run fails.
VERILATOR ?= verilator
VERILATOR_LOG := $(BUILD)/rtl/verilator.log
rtl_warnings = grep -E '^%(Warning|Error)[^:]*: rtl/' $(1)

lint: $(LINT_LIST)
	$(call simulate_lint,$(LINT_LIST),$(TOP))
	$(VERILATOR) --lint-only --timing --timescale 1ns/1ps -Wno-fatal -Wno-SPECIFYIGN -Wno-PINMISSING \
	    --top-module $(TOP) -f $(LINT_LIST) > $(VERILATOR_LOG) 2>&1 \
	    || { tail -n 20 $(VERILATOR_LOG); echo "lint: Verilator failed"; exit 1; }
	grep -q 'V e r i l a t i o n   R e p o r t' $(VERILATOR_LOG) || { echo "lint: Verilator did not finish"; exit 1; }
	! $(call rtl_warnings,$(VERILATOR_LOG))

# The self-test passes only where lint fails on each bad case: no tool, a crashing tool, a tool that stops
# without its report, and a warning in an RTL file.
LINT_SELFTEST_DIR := $(BUILD)/lint_selftest

lint-selftest: $(LINT_LIST)
	@mkdir -p $(LINT_SELFTEST_DIR)/rtl
	cp tests/cases/lint_width.sv $(LINT_SELFTEST_DIR)/rtl/lint_width.sv
	for case in "VERILATOR=$(LINT_SELFTEST_DIR)/missing" VERILATOR=false VERILATOR=true; do \
	    if $(MAKE) --no-print-directory lint $$case > $(LINT_SELFTEST_DIR)/case.log 2>&1; then \
	        echo "lint passed with $$case"; exit 1; fi; \
	    echo "lint fails as it must with $$case"; \
	done
	cd $(LINT_SELFTEST_DIR) && if $(VERILATOR) --lint-only -Wno-fatal rtl/lint_width.sv > verilator.log 2>&1 \
	    && grep -q 'V e r i l a t i o n   R e p o r t' verilator.log \
	    && ! $(call rtl_warnings,verilator.log); then \
	    echo "lint passed a width warning in rtl/"; exit 1; fi
	@echo "lint fails as it must on a width warning in rtl/"

# SIMULATION
SIM_DIR := $(BUILD)/sim
SIM_LIST := $(SIM_DIR)/files.f
BENCH_RUNS := $(BUILD)/sim/runs.txt

$(SIM_LIST): $(RTL_LIST) design.json Makefile $(BENCH_MODELS)
	@mkdir -p $(@D)
	printf '%s\n' $(addprefix -I,$(RTL_INCLUDES) $(BENCH_INCLUDES)) $(addprefix +define+,$(BENCH_DEFINES)) \
	    $(addprefix -v ,$(CELL_MODELS)) $(RTL_FILES) $(BENCH_FILES) $(BENCH_MODELS) > $@

# Each run of the bench is one line of plusargs, and its log must end in BENCH PASS.
sim: $(SIM_LIST)
	$(call design_query,print("\n".join(d["bench"]["plusargs"]))) > $(BENCH_RUNS)
	failed=0; number=0; \
	while read -r plusargs; do \
	    number=$$((number + 1)); \
	    log=$(SIM_DIR)/run$$number.log; \
	    $(call simulate,$(SIM_LIST),$(BENCH_TOP),$$plusargs +period_ns=8.695) > $$log 2>&1 || true; \
	    if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "pass  $$plusargs"; \
	    else echo "FAIL  $$plusargs  ($$log)"; failed=$$((failed + 1)); fi; \
	done < $(BENCH_RUNS); \
	test $$failed -eq 0

# The expected REVISION comes from the bench defines alone, so the revision run must stop without them and
# fail where they name another release.
REVISION_SELFTEST_DIR := $(BUILD)/revision_selftest

revision-selftest: $(SIM_LIST)
	@mkdir -p $(REVISION_SELFTEST_DIR)
	grep -v '^+define+REVISION_' $(SIM_LIST) > $(REVISION_SELFTEST_DIR)/missing.f
	minor=$$(sed -n 's/^+define+REVISION_MINOR=//p' $(SIM_LIST)); \
	test -n "$$minor"; \
	sed "s/^+define+REVISION_MINOR=.*/+define+REVISION_MINOR=$$(( (minor + 1) % 16 ))/" $(SIM_LIST) \
	    > $(REVISION_SELFTEST_DIR)/wrong.f
	for case in missing wrong; do \
	    log=$(REVISION_SELFTEST_DIR)/$$case.log; \
	    $(call simulate,$(REVISION_SELFTEST_DIR)/$$case.f,$(BENCH_TOP),+test=revision +period_ns=8.695) > $$log 2>&1 || true; \
	    if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "the revision run passed with a $$case REVISION"; exit 1; fi; \
	    grep -q -E 'expected REVISION is unknown|REVISION read .* expected status 0' $$log \
	        || { echo "the revision run with a $$case REVISION failed for another reason ($$log)"; exit 1; }; \
	    echo "the revision run fails as it must with a $$case REVISION"; \
	done

# UNIT BENCHES
UNIT_BENCHES := $(sort $(dir $(wildcard tests/unit/*/Makefile)))

unit:
	failed=0; \
	for folder in $(UNIT_BENCHES); do $(MAKE) -C $$folder test || failed=$$((failed + 1)); done; \
	if [ $$failed -ne 0 ]; then echo "unit: $$failed benches failed"; exit 1; fi

# The chip bench at the other ends of the echo tap range, and the four-state check.
-include tb/taps.mk
-include tb/xcheck.mk

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v
NETLIST_SDC := $(SYNTH_DIR)/$(TOP).sdc
SYNTH_PARAMETERS ?=

$(SYNTH_DIR)/inputs.md5: FORCE
	$(call write_stamp,$(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_PARAMETERS))

$(NETLIST): $(SYNTH_DIR)/inputs.md5 $(RTL_LIST)
	rm -rf $(SYNTH_DIR)/stages
	$(call synthesize,$(SYNTH_DIR),$(RTL_LIST),$(FUNC_SDC),$(SYNTH_PARAMETERS)) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	cp $(FUNC_SDC) $(NETLIST_SDC)
	$(call synthesis_summary,$(SYNTH_DIR)/synth.log) || true

synth: $(NETLIST)

# Cell counts for the echo tap range, each in a folder of its own.
ECHO_TAP_SIZES := 16 24 28

sizes: $(RTL_LIST)
	for taps in $(ECHO_TAP_SIZES); do \
	    folder=$(BUILD)/sizes/taps$$taps; mkdir -p $$folder; \
	    $(call synthesize,$$folder,$(RTL_LIST),$(FUNC_SDC),ECHO_TAPS=$$taps) > $$folder/synth.log 2>&1; \
	    echo "ECHO_TAPS=$$taps"; $(call synthesis_summary,$$folder/synth.log) || true; \
	done

# LAYOUT
# The layout stages, their netlists and the placed DEF come from the layout make include.
-include flow/layout.mk
-include tb/scan.mk
-include tb/capture.mk
-include flow/bus_plan.mk
-include signoff/own/em.mk
-include signoff/own/fill.mk
-include signoff/own/pad_antenna.mk
-include signoff/own/pad_drc.mk
-include signoff/own/wide_space.mk
-include signoff/own/clock.mk
-include signoff/own/power.mk
-include signoff/own/probe.mk
-include signoff/own/trace.mk
-include signoff/own/mutants.mk
-include flow/pad_list.mk
-include flow/floorplan_picture.mk
-include flow/handoff_check.mk
-include releases/release.mk

# EQUIVALENCE
EQ_DIR := $(BUILD)/equivalence

equivalence: $(RTL_LIST) $(PLACED_NETLIST)
	$(call equivalence,$(EQ_DIR),$(PLACED_NETLIST),$(RTL_LIST))

# The final netlist against the RTL, with every compare point proved.
FINAL_EQ_DIR := $(BUILD)/final_equivalence

final-equivalence: $(RTL_LIST) $(FINAL_DEF)
	$(call equivalence,$(FINAL_EQ_DIR),$(LAYOUT_DIR)/13_final.v,$(RTL_LIST))

# SIGN-OFF
early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

comma := ,
SIGNOFF_ONLY ?= lock,design,bench,coverage,mutants,faults
SIGNOFF_CORES ?= 4

signoff-only:
	signoff run $(CONFIG) --only $(SIGNOFF_ONLY) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/only-$(subst $(comma),-,$(SIGNOFF_ONLY))

# SIGNOFF_FLAGS=--record writes the figures of the run into runs/signoff.csv.
SIGNOFF_FULL_CORES ?= 8
SIGNOFF_FLAGS ?=

# The kit's extra DRC rules, once on the release layout.
EXTRA_RULES_CONFIG := signoff/$(RELEASE_NAME)_extra.toml

drc-extra:
	signoff run $(EXTRA_RULES_CONFIG) --only drc -j 2 --out $(BUILD)/signoff/$(RELEASE_NAME)_extra

# The own checks run on the release layout with its final stage taken as built, so that nothing lays out the
# RTL anew. The electromigration check reads the currents of the sign-off's IR analysis, so they come after it.
RELEASE_CHECKS ?= unit taps xcheck final-check scan-shift capture capture-selftest bus-plan bus-plan-selftest \
    em-check em-check-selftest fill-timing fill-timing-selftest pad-antenna pad-antenna-selftest pad-drc \
    pad-drc-selftest wide-space-drc wide-space-drc-selftest pad-list-check pad-list-selftest clock-report \
    clock-report-selftest handoff-check handoff-check-selftest final-equivalence eco-scripts release-early

# The full run starts from an empty build folder, so nothing older than the checkout is judged. It rebuilds
# the four earlier releases side by side, each in its own checkout, lays out rtl/ and signs the layout off.
# The sign-off command runs even where a build step failed, so that every miss is listed in one go. The power,
# IR and goal checks run once more over the update window of the echo run and over the memory self-test, each
# with its own bound, and the electromigration check reads the currents of all three IR analyses.
release_make = $(MAKE) --no-print-directory -o $(LAYOUT_DIR)/13_final.odb
WINDOWS := update memtest
# The goals of the locked limits also bound the bench's cycle figures and the die area, so the window runs
# measure them again.
WINDOW_CHECKS := bench,placement,power,ir,goals

signoff:
	rm -rf $(BUILD)/*
	git worktree prune
	status=0; \
	$(MAKE) -j 4 release-1.0 release-1.1 release-1.2 release-2.0 || status=1; \
	$(MAKE) gds handoff || status=1; \
	signoff run $(CONFIG) -j $(SIGNOFF_FULL_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(RELEASE_NAME) || status=1; \
	for window in $(WINDOWS); do \
	    signoff run signoff/$(RELEASE_NAME)_$$window.toml --only $(WINDOW_CHECKS) -j $(SIGNOFF_FULL_CORES) \
	        --out $(BUILD)/signoff/$(RELEASE_NAME)_$$window || status=1; \
	done; \
	$(release_make) -k $(RELEASE_CHECKS) SCAN_NETLIST=$(LAYOUT_DIR)/13_final.v CAPTURE_NETLIST=$(LAYOUT_DIR)/13_final.v \
	    EM_IR_DIR=$(abspath $(BUILD)/signoff/$(RELEASE_NAME)/ir) || status=1; \
	for window in $(WINDOWS); do \
	    $(release_make) em-check EM_IR_DIR=$(abspath $(BUILD)/signoff/$(RELEASE_NAME)_$$window/ir) \
	        EM_REPORT=$(BUILD)/em/em_check_$$window.txt || status=1; \
	done; \
	exit $$status

# CI
CI_STEPS ?= lint lint-selftest revision-selftest eco-scripts signoff-only synth place equivalence early floorplan-check scan-shift capture capture-selftest \
    bus-plan-selftest em-check-selftest fill-timing-selftest wide-space-drc-selftest pad-list-selftest clock-report-selftest \
    trace-compare trace-selftest activity-probe-update

ci:
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else echo "=== $$step FAILED"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)/*

FORCE:
