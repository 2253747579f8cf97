# PAD LIST
# The final DEF is read as it stands and is not a prerequisite. Otherwise make would restamp the layout stages
# of the build folder it names, and a signed-off folder must stay untouched.
PAD_LIST := doc/pad_list.rst
PAD_LIST_DEF ?= $(BUILD)/layout/final.def
PAD_LIST_CASES := tests/cases

# pad_list: DEF, output
pad_list = python3 flow/pad_list.py --def $(1) --settings flow/settings.tcl --func-sdc $(FUNC_SDC) \
    --shift-sdc $(SHIFT_SDC) --out $(2)

.PHONY: pad-list pad-list-check pad-list-selftest

pad-list:
	$(call pad_list,$(PAD_LIST_DEF),$(PAD_LIST))

pad-list-check:
	scratch=$$(mktemp -d); trap 'rm -rf $$scratch' EXIT; \
	$(call pad_list,$(PAD_LIST_DEF),$$scratch/pad_list.rst); \
	diff -u $(PAD_LIST) $$scratch/pad_list.rst \
	    || { echo "pad list: $(PAD_LIST) differs from the list of $(PAD_LIST_DEF)"; exit 1; }

# PAD LIST SELF-TEST
# The good case is an extract of the pad ring of a final DEF, and the bad case the same without one pad cell.
pad-list-selftest:
	scratch=$$(mktemp -d); trap 'rm -rf $$scratch' EXIT; \
	$(call pad_list,$(PAD_LIST_CASES)/pad_list_good.def,$$scratch/good.rst); \
	status=0; $(call pad_list,$(PAD_LIST_CASES)/pad_list_no_pad.def,$$scratch/no_pad.rst) \
	    2> $$scratch/no_pad.log || status=$$?; \
	cat $$scratch/no_pad.log; \
	test $$status -eq 1 && test ! -e $$scratch/no_pad.rst \
	    && grep -qF 'the layout has 80 pad cells, expected 81' $$scratch/no_pad.log \
	    && grep -qF 'port adc_mode has no pad' $$scratch/no_pad.log \
	    || { echo "pad list self-test: the case without a pad ended with $$status"; exit 1; }
	@echo "pad list self-test: the case without a pad fails as it must"
