# LAYOUT STAGES
LAYOUT_DIR := $(BUILD)/layout
LAYOUT_NETLIST ?= $(NETLIST)
LAYOUT_SDC ?= $(FUNC_SDC)
LAYOUT_STAGES := 1_floorplan 2_padring 3_macros 4_grid 5_scan_swap 6_global_place 7_scan_stitch 8_detail_place
LAYOUT_BEFORE := netlist $(filter-out 8_%,$(LAYOUT_STAGES))

layout_env = LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) NETLIST=$(abspath $(LAYOUT_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC))

stage_script = flow/$(patsubst $(firstword $(subst _, ,$(1)))_%,%,$(1)).tcl
stage_before = $(if $(filter 1_floorplan,$(1)),$(LAYOUT_NETLIST),$(LAYOUT_DIR)/$(2).odb)

# A stage reruns when the content of its script, the settings, the constraints or the database before it
# changes, and not on dates alone. Each stage leaves its own database and a DEF for the open tools.
define layout_stage
$(LAYOUT_DIR)/$(1).md5: FORCE | $(call stage_before,$(1),$(2))
	$$(call write_stamp,$(call stage_script,$(1)) flow/settings.tcl $(LAYOUT_SDC) $(call stage_before,$(1),$(2)),$(1))

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).md5
	$(layout_env) $$(call route_run,$(call stage_script,$(1)),$(LAYOUT_DIR)/$(1).log) > /dev/null \
	    || { grep -E 'ERROR|Error' $(LAYOUT_DIR)/$(1).log | tail -n 20; exit 1; }
endef

$(foreach index,1 2 3 4 5 6 7 8,$(eval $(call layout_stage,$(word $(index),$(LAYOUT_STAGES)),$(word $(index),$(LAYOUT_BEFORE)))))

PLACED_ODB := $(LAYOUT_DIR)/8_detail_place.odb
PLACED_DEF := $(LAYOUT_DIR)/8_detail_place.def
PLACED_NETLIST := $(LAYOUT_DIR)/8_detail_place.v

$(PLACED_DEF) $(PLACED_NETLIST): $(PLACED_ODB)

.PHONY: floorplan place picture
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
	python3 tests/cases/floorplan_notch.py --check
