# RELEASE 1.1
# Release 1.1 is an ECO on the routed database of release 1.0, which the stages above rebuild from the frozen
# RTL and scripts. Its RTL and bench changes are a patch, applied to a copy of the project in the build folder.
# The copy builds the 1.1 synthesis, and once the ECO has put its layout there, the GDS, the hand-off views
# and the own checks, with the targets of the project itself.
ECO_DIR := $(BUILD)/eco
ECO_TREE := $(ECO_DIR)/tree
ECO_PATCH := eco/release_1_1.patch
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_FINAL := $(ECO_TREE)/$(BUILD)/layout
ECO_SYNTH := $(ECO_TREE)/$(BUILD)/synth/$(TOP).v
ECO_CONFIG := signoff/$(TOP)_1p1.toml
ECO_NAME := $(TOP)_1p1
ECO_TREE_FILES := Makefile design.json rtl tb tests model flow constraints signoff tools doc eco

# The release 1.0 run wrote this final DEF, and the ECO starts only from a database that equals it.
ECO_BASE_SUM := eco/release_1_0.sha256
ECO_BASE_COMMIT := e9c2995
ECO_FROZEN := rtl constraints design.json tools/synth.tcl tools/tools.mk flow/settings.tcl flow/layout.mk \
    $(foreach stage,$(LAYOUT_STAGES) $(ROUTE_STAGES),$(call stage_script,$(stage)))

# Every output of ring_port is a register, so the cones of registers outside it cannot change.
ECO_SCOPE := u_core.u_ring_port.

.PHONY: eco-src eco-synth eco eco-gds eco-handoff eco-checks

# SOURCES
$(ECO_DIR)/tree.md5: FORCE
	$(call write_stamp,$(ECO_PATCH) eco/design.py $$(find $(ECO_TREE_FILES) -type f | sort),eco tree)

# The copy's build folder stays, and its own stamps decide what the new sources remake there.
$(ECO_DESIGN): $(ECO_DIR)/tree.md5
	rm -rf $(addprefix $(ECO_TREE)/,$(ECO_TREE_FILES))
	mkdir -p $(ECO_TREE)
	cp -rp $(ECO_TREE_FILES) $(ECO_TREE)/
	patch -d $(ECO_TREE) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	python3 eco/design.py $(ECO_TREE) $@

eco-src: $(ECO_DESIGN)

# SYNTHESIS
$(ECO_SYNTH): $(ECO_DESIGN) FORCE
	$(MAKE) --no-print-directory -C $(ECO_TREE) synth

eco-synth: $(ECO_SYNTH)

ECO_LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $(sort $(wildcard $(KIT)/sg13g2_sram/lib/RM_IHPSG13_*_slow_1p08V_125C.lib))

$(ECO_DIR)/cones.json: $(ECO_SYNTH) $(NETLIST) eco/cones.py
	python3 eco/cones.py --scope $(ECO_SCOPE) --old $(NETLIST) --new $(ECO_SYNTH) --liberty $(ECO_LIBERTY) \
	    --out $@ > $(ECO_DIR)/cones.log
	head -n 2 $(ECO_DIR)/cones.log

# RELEASE 1.0 DATABASE
# A checkout whose frozen sources differ from the 1.0 release, or a rebuilt DEF that differs from the one of
# the release run, stops the ECO.
$(ECO_LAYOUT)/0_base.odb: $(FINAL_DEF) $(FINAL_ODB) $(ECO_BASE_SUM)
	@mkdir -p $(@D)
	git diff --quiet $(ECO_BASE_COMMIT) -- $(ECO_FROZEN) \
	    || { echo "eco: the frozen sources differ from release 1.0 ($(ECO_BASE_COMMIT)), or git cannot tell"; exit 1; }
	cd $(LAYOUT_DIR) && sha256sum --check --quiet $(abspath $(ECO_BASE_SUM)) \
	    || { echo "eco: the rebuilt final DEF differs from the one of the release 1.0 run"; exit 1; }
	cp $(FINAL_ODB) $@

# STAGES
ECO_STAGES := 1_patch 2_route 3_repair 4_final
ECO_BEFORE := 0_base 1_patch 2_route 3_repair

eco_env = LAYOUT_DIR=$(abspath $(ECO_LAYOUT)) SDC_FILE=$(abspath $(FUNC_SDC)) SHIFT_SDC_FILE=$(abspath $(SHIFT_SDC)) \
    ECO_CONES=$(abspath $(ECO_DIR)/cones.tcl)

define eco_stage
$(ECO_LAYOUT)/$(1).md5: FORCE | $(ECO_LAYOUT)/$(2).odb $(ECO_DIR)/cones.json
	$$(call write_stamp,eco/$(1).tcl eco/spares.tcl flow/settings.tcl $(FUNC_SDC) $(SHIFT_SDC) $(ECO_DIR)/cones.json \
	    $(ECO_LAYOUT)/$(2).odb,$(1))

$(ECO_LAYOUT)/$(1).odb: $(ECO_LAYOUT)/$(1).md5
	$(eco_env) $$(call route_run,eco/$(1).tcl,$(ECO_LAYOUT)/$(1).log) > /dev/null \
	    || { grep -E 'ERROR|Error' $(ECO_LAYOUT)/$(1).log | tail -n 20; exit 1; }
endef

$(foreach index,1 2 3 4,$(eval $(call eco_stage,$(word $(index),$(ECO_STAGES)),$(word $(index),$(ECO_BEFORE)))))

# Repair after the reroute works on the open extractor's parasitics of the routed ECO, one session a corner.
$(ECO_LAYOUT)/reports/2_route_%_summary.txt: $(ECO_LAYOUT)/2_route.odb flow/final_timing.tcl
	$(call final_timing_run,$(ECO_LAYOUT),$*,$(ECO_LAYOUT)/2_route.def,2_route_$*)

$(ECO_LAYOUT)/3_repair.odb: $(ECO_LAYOUT)/reports/2_route_func_summary.txt $(ECO_LAYOUT)/reports/2_route_shift_summary.txt

# The copy of the project finds the ECO layout under the names of its own final stage. A file is copied only
# when its content changed, so that the views made from it there are not made again for a date alone.
eco_copy = cmp -s $(1) $(2) || cp $(1) $(2)

$(ECO_FINAL)/final.def: $(ECO_LAYOUT)/4_final.odb
	@mkdir -p $(@D)/reports
	for suffix in odb def v; do $(call eco_copy,$(ECO_LAYOUT)/4_final.$$suffix,$(ECO_FINAL)/13_final.$$suffix); done
	$(call eco_copy,$(ECO_LAYOUT)/4_final.odb,$(ECO_FINAL)/final.odb)
	$(call eco_copy,$(ECO_LAYOUT)/4_final.def,$@)

eco: $(ECO_FINAL)/final.def
	@cat $(ECO_LAYOUT)/reports/eco_summary.txt

# 1.1 VIEWS AND CHECKS
# make runs in the copy with its final stage taken as built, so that nothing there lays out the 1.1 RTL anew.
eco_make = $(MAKE) --no-print-directory -C $(ECO_TREE) -o $(BUILD)/layout/13_final.odb

eco-gds: $(ECO_FINAL)/final.def
	$(eco_make) gds

eco-handoff: eco-gds
	$(eco_make) handoff

ECO_CHECKS ?= unit taps xcheck final-check scan-shift bus-plan bus-plan-selftest em-check em-check-selftest \
    fill-timing fill-timing-selftest pad-antenna pad-antenna-selftest pad-list-check pad-list-selftest \
    clock-report clock-report-selftest handoff-check handoff-check-selftest

eco-checks:
	$(eco_make) -k $(ECO_CHECKS) SCAN_NETLIST=$(BUILD)/layout/13_final.v \
	    EM_IR_DIR=$(abspath $(BUILD)/signoff/$(ECO_NAME)/ir)

# The final 1.1 netlist against the 1.1 RTL, with every compare point proved.
ECO_EQ_DIR := $(ECO_DIR)/equivalence

eco-equivalence: $(ECO_FINAL)/final.def
	@mkdir -p $(ECO_EQ_DIR)
	sed 's#^rtl/#$(ECO_TREE)/rtl/#' $(ECO_TREE)/$(BUILD)/rtl/files.f > $(ECO_EQ_DIR)/files.f
	STAGES=$(ECO_TREE)/$(BUILD)/synth/stages $(call equivalence,$(ECO_EQ_DIR)/job,$(ECO_FINAL)/13_final.v,$(ECO_EQ_DIR)/files.f)

# CI
# The 1.1 bench, coverage, mutants and the planted faults of the new register, and the cone comparison.
ECO_CI_ONLY := lock,design,bench,coverage,mutants,faults

eco-ci: $(ECO_DESIGN) $(ECO_DIR)/cones.json
	signoff run $(ECO_CONFIG) --only $(ECO_CI_ONLY) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$(ECO_NAME)-ci

# CONVERTER CLOCK
# Slew and edge arrival at the conv_clk pad, at slow and fast, on the 1.0 layout and on the ECO layout.
ECO_CONV_DIR := $(ECO_DIR)/conv_clk

# conv_clk_run: name, layout folder, corner
define conv_clk_run
	CONV_NAME=$(1) CONV_CORNER=$(3) CONV_DEF=$(abspath $(2)/13_final.def) CONV_SPEF=$(abspath $(2)/13_final_func_$(3).spef) \
	    CONV_SDC=$(abspath $(FUNC_SDC)) CONV_OUT=$(abspath $(ECO_CONV_DIR)/$(1)_$(3).txt) LAYOUT_DIR=$(abspath $(ECO_CONV_DIR)) \
	    openroad -no_init -exit -threads 4 eco/conv_clk.tcl > $(ECO_CONV_DIR)/$(1)_$(3).log 2>&1 \
	    || { tail -n 20 $(ECO_CONV_DIR)/$(1)_$(3).log; exit 1; }

endef

# Both layouts' extracted parasitics come from their final timing runs, which this target builds if missing.
eco-conv-clk: $(FINAL_TIMING) $(ECO_FINAL)/final.def
	$(eco_make) final-timing
	@mkdir -p $(ECO_CONV_DIR)
	$(foreach corner,slow fast,$(call conv_clk_run,release_1_0,$(LAYOUT_DIR),$(corner)))
	$(foreach corner,slow fast,$(call conv_clk_run,release_1_1,$(ECO_FINAL),$(corner)))
	cat $(ECO_CONV_DIR)/release_1_*_*.txt | tee $(ECO_CONV_DIR)/conv_clk.txt

# SPARE CELL LIST
spare-list: $(ECO_LAYOUT)/1_patch.odb
	python3 eco/spare_list.py --summary $(ECO_LAYOUT)/reports/1_patch_spares.txt \
	    --places $(ECO_LAYOUT)/reports/1_patch_spare_places.txt --out doc/spare_cells.rst
