# LAYOUT STAGES
LAYOUT_DIR := $(BUILD)/layout
LAYOUT_NETLIST ?= $(NETLIST)
LAYOUT_SDC ?= $(FUNC_SDC)
LAYOUT_STAGES := 1_floorplan 2_padring 3_macros 4_grid 5_scan_swap 6_global_place 7_scan_stitch 8_detail_place
LAYOUT_BEFORE := netlist $(filter-out 8_%,$(LAYOUT_STAGES))

LAYOUT_SHIFT_SDC ?= $(SHIFT_SDC)

layout_env = LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) NETLIST=$(abspath $(LAYOUT_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC)) \
    SHIFT_SDC_FILE=$(abspath $(LAYOUT_SHIFT_SDC))

stage_script = flow/$(patsubst $(firstword $(subst _, ,$(1)))_%,%,$(1)).tcl
stage_before = $(if $(filter 1_floorplan,$(1)),$(LAYOUT_NETLIST),$(LAYOUT_DIR)/$(2).odb)

# A stage reruns when the content of its script, its hook in tools/, the settings, the constraints or the
# database before it changes, and not on dates alone. Each stage leaves its own database and a DEF for the
# open tools.
stage_hook = $(wildcard $(patsubst flow/%,tools/hooks/%,$(call stage_script,$(1))))

define layout_stage
$(LAYOUT_DIR)/$(1).md5: FORCE | $(call stage_before,$(1),$(2))
	$$(call write_stamp,$(call stage_script,$(1)) $(call stage_hook,$(1)) flow/settings.tcl $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) $(call stage_before,$(1),$(2)),$(1))

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).md5
	$(layout_env) $$(call route_run,$(call stage_script,$(1)),$(LAYOUT_DIR)/$(1).log) > /dev/null \
	    || { grep -E 'ERROR|Error' $(LAYOUT_DIR)/$(1).log | tail -n 20; exit 1; }
endef

$(foreach index,1 2 3 4 5 6 7 8,$(eval $(call layout_stage,$(word $(index),$(LAYOUT_STAGES)),$(word $(index),$(LAYOUT_BEFORE)))))

PLACED_ODB := $(LAYOUT_DIR)/8_detail_place.odb
PLACED_DEF := $(LAYOUT_DIR)/8_detail_place.def
PLACED_NETLIST := $(LAYOUT_DIR)/8_detail_place.v

$(PLACED_DEF) $(PLACED_NETLIST): $(PLACED_ODB)

.PHONY: floorplan place picture final-picture
floorplan: $(LAYOUT_DIR)/4_grid.odb

place: $(PLACED_ODB)
	@grep -h -E 'GPL-1019|GPL-0047' $(LAYOUT_DIR)/6_global_place.log || true
	@head -n 2 $(LAYOUT_DIR)/reports/8_timing_slow.txt

# PICTURE
LAYOUT_PICTURE := $(LAYOUT_DIR)/$(TOP).png

$(LAYOUT_PICTURE): $(PLACED_DEF) flow/picture.tcl
	LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1

picture: $(LAYOUT_PICTURE)

# FLOORPLAN CHECK
floorplan-check: $(PLACED_DEF)
	python3 flow/check_floorplan.py --settings flow/settings.tcl $(PLACED_DEF)
	python3 flow/check_floorplan.py --settings flow/settings.tcl --spare-selftest $(PLACED_DEF)
	python3 tests/cases/floorplan_notch.py --check

# STAGES AFTER PLACEMENT
ROUTE_STAGES := 9_cts 10_global_route 11_route 12_eco 13_final
ROUTE_BEFORE := 8_detail_place 9_cts 10_global_route 11_route 12_eco

$(foreach index,1 2 3 4 5,$(eval $(call layout_stage,$(word $(index),$(ROUTE_STAGES)),$(word $(index),$(ROUTE_BEFORE)))))

.PHONY: cts route gds final-check final-timing
cts: $(LAYOUT_DIR)/9_cts.odb
	@cat $(LAYOUT_DIR)/reports/9_cts_summary.txt

route: $(LAYOUT_DIR)/11_route.odb
	@grep -h -E 'GRT-9011|GRT-9010' $(LAYOUT_DIR)/10_global_route.log || true

# FINAL LAYOUT
FINAL_DEF := $(LAYOUT_DIR)/final.def
FINAL_ODB := $(LAYOUT_DIR)/final.odb
FINAL_GDS := $(LAYOUT_DIR)/final.gds

$(FINAL_DEF) $(FINAL_ODB): $(LAYOUT_DIR)/13_final.odb
	cp $(LAYOUT_DIR)/13_final.def $(FINAL_DEF)
	cp $(LAYOUT_DIR)/13_final.odb $(FINAL_ODB)

# The picture of the routed layout is the one that the README shows.
FINAL_PICTURE := $(LAYOUT_DIR)/$(TOP)_final.png

$(FINAL_PICTURE): $(FINAL_DEF) flow/picture.tcl
	LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/final_picture.log 2>&1

final-picture: $(FINAL_PICTURE)

# FINAL TIMING
# Each mode and corner is timed in an OpenROAD session of its own on the final DEF, with the open extractor.
# The slow session extracts for both. $(1): folder, $(2): mode, $(3): DEF, $(4): name of the outputs.
define final_timing_run
	for corner in slow fast; do \
	    LAYOUT_DIR=$(abspath $(1)) TIMING_MODE=$(2) TIMING_CORNER=$$corner TIMING_SDC=$(abspath constraints/$(TOP)_$(2).sdc) \
	        TIMING_DEF=$(abspath $(3)) TIMING_NAME=$(4) \
	        openroad -no_init -exit -threads 8 flow/final_timing.tcl > $(1)/$(4)_$${corner}_timing.log 2>&1 \
	        || { tail -n 20 $(1)/$(4)_$${corner}_timing.log; exit 1; }; \
	done
	cat $(1)/reports/$(4)_slow_summary.txt $(1)/reports/$(4)_fast_summary.txt > $(1)/reports/$(4)_summary.txt
endef

FINAL_TIMING := $(foreach mode,func shift capture,$(LAYOUT_DIR)/reports/13_final_$(mode)_summary.txt)

$(LAYOUT_DIR)/reports/13_final_%_summary.txt: $(FINAL_DEF) flow/final_timing.tcl
	$(call final_timing_run,$(LAYOUT_DIR),$*,$(LAYOUT_DIR)/13_final.def,13_final_$*)

final-timing: $(FINAL_TIMING)
	@cat $(FINAL_TIMING)

# The merge runs in KLayout with the kit's technology, whose PCell library draws the seal ring.
$(FINAL_GDS): $(FINAL_DEF) flow/gds.py flow/settings.tcl
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	    klayout -n sg13g2 -zz -r flow/gds.py -rd settings_file=flow/settings.tcl -rd def_file=$(abspath $<) \
	    -rd gds_file=$(abspath $@) -rd density_file=$(abspath $(LAYOUT_DIR)/reports/final_density.txt) \
	    > $(LAYOUT_DIR)/gds.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/gds.log; exit 1; }
	@cat $(LAYOUT_DIR)/reports/final_density.txt

gds: $(FINAL_GDS) $(FINAL_TIMING)
	@cat $(FINAL_TIMING)

final-check: $(FINAL_DEF)
	python3 flow/check_floorplan.py --settings flow/settings.tcl $(FINAL_DEF)
	python3 flow/check_floorplan.py --settings flow/settings.tcl --spare-selftest $(FINAL_DEF)

# HAND-OFF VIEWS
# The chip goes to integration as GDS, abstract LEF, Liberty at three corners, netlist, SPEF, SDC by mode, the
# flat timing reports of the final layout, the bus plan and the pad list.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast
handoff_spef = $(LAYOUT_DIR)/13_final_func$(if $(filter typ,$(1)),,_$(1)).spef

$(HANDOFF_DIR)/$(TOP)_%.lib: $(FINAL_TIMING) flow/handoff.tcl
	@mkdir -p $(@D)
	$(layout_env) HANDOFF_CORNER=$* HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_SPEF=$(abspath $(call handoff_spef,$*)) \
	    $(call route_run,flow/handoff.tcl,$(HANDOFF_DIR)/handoff_$*.log) > /dev/null \
	    || { grep -E 'ERROR|Error' $(HANDOFF_DIR)/handoff_$*.log | tail -n 20; exit 1; }

$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v: $(HANDOFF_DIR)/$(TOP)_slow.lib

.PHONY: handoff
handoff: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib) $(HANDOFF_DIR)/$(TOP).lef $(FINAL_GDS) \
        bus-plan
	cp $(FINAL_GDS) $(HANDOFF_DIR)/$(TOP).gds
	cp $(BUS_PLAN_DIR)/bus_plan.rst doc/pad_list.rst $(HANDOFF_DIR)/
	for corner in $(HANDOFF_CORNERS); do \
	    case $$corner in typ) spef=$(LAYOUT_DIR)/13_final_func.spef ;; *) spef=$(LAYOUT_DIR)/13_final_func_$$corner.spef ;; esac; \
	    cp $$spef $(HANDOFF_DIR)/$(TOP)_$$corner.spef; \
	done
	cp $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC) $(HANDOFF_DIR)/
	mkdir -p $(HANDOFF_DIR)/timing
	cp $(LAYOUT_DIR)/reports/13_final_*_summary.txt $(LAYOUT_DIR)/reports/13_final_*_timing_*.txt \
	    $(LAYOUT_DIR)/reports/13_final_*_electrical_*.txt $(LAYOUT_DIR)/reports/13_final_capture_paths_*.txt \
	    $(HANDOFF_DIR)/timing/
	ls -l $(HANDOFF_DIR)
