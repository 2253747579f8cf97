# FLOORPLAN PICTURE
# The final DEF is read as it stands and is not a prerequisite, for the same reason as the pad list. Otherwise
# make would restamp the layout stages of the build folder it names.
FLOORPLAN_PICTURE_DEF ?= $(BUILD)/layout/final.def
FLOORPLAN_PICTURE := $(BUILD)/layout/$(TOP)_floorplan.png
FLOORPLAN_PICTURE_LEFS := $(foreach lef,sg13g2_stdcell sg13g2_io bondpad_70x70,\
    --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/$(lef).lef) --lef-dir $(KIT)/sg13g2_sram/lef

# floorplan_picture: DEF, output
floorplan_picture = python3 flow/floorplan_picture.py --def $(1) $(FLOORPLAN_PICTURE_LEFS) --out $(2)

.PHONY: floorplan-picture floorplan-picture-selftest

floorplan-picture:
	@mkdir -p $(dir $(FLOORPLAN_PICTURE))
	$(call floorplan_picture,$(FLOORPLAN_PICTURE_DEF),$(FLOORPLAN_PICTURE))

# FLOORPLAN PICTURE SELF-TEST
# The pad ring extract of the pad list self-test holds no SRAMs, so the picture must refuse it.
floorplan-picture-selftest:
	scratch=$$(mktemp -d); trap 'rm -rf $$scratch' EXIT; \
	status=0; $(call floorplan_picture,tests/cases/pad_list_good.def,$$scratch/no_sram.png) \
	    2> $$scratch/no_sram.log || status=$$?; \
	cat $$scratch/no_sram.log; \
	test $$status -eq 1 && test ! -e $$scratch/no_sram.png \
	    && grep -qF 'the layout has 0 SRAM macros, expected 12' $$scratch/no_sram.log \
	    || { echo "floorplan picture self-test: the case without SRAMs ended with $$status"; exit 1; }
	@echo "floorplan picture self-test: the case without SRAMs fails as it must"
