# EARLIER RELEASES
# Each earlier release is built by its own commit, checked out in the build folder with git worktree, and by
# that commit's own targets. Its final DEF must then equal the one of its release run. The locked limits are
# the specification's and bind every release, so each checkout gets the current copy before it is judged.
RELEASES_DIR := $(BUILD)/releases
RELEASE_LIMITS := signoff/$(TOP).limits.toml

RELEASE_COMMIT_1.0 := e9c2995
RELEASE_COMMIT_1.1 := bd0e0e9
RELEASE_BUILD_1.0 := build/layout/final.def
RELEASE_BUILD_1.1 := eco
RELEASE_LAYOUT_1.0 := build/layout
RELEASE_LAYOUT_1.1 := build/eco/tree/build/layout
RELEASE_CONFIG_1.0 := signoff/$(TOP).toml
RELEASE_CONFIG_1.1 := signoff/$(TOP)_1p1.toml

release_dir = $(RELEASES_DIR)/$(1)

.PHONY: release-1.0 release-1.1 signoff-1.0 signoff-1.1 release-early

# release_checkout: version
define release_checkout
$(RELEASES_DIR)/$(1).checkout: $(RELEASE_LIMITS)
	git rev-parse --quiet --verify '$(RELEASE_COMMIT_$(1))^{commit}' > /dev/null \
	    || { echo "release $(1): this clone does not hold commit $(RELEASE_COMMIT_$(1)), so the release cannot be built"; exit 1; }
	git worktree prune
	if [ ! -e $(call release_dir,$(1))/.git ]; then \
	    rm -rf $(call release_dir,$(1)) && git worktree add --detach $(call release_dir,$(1)) $(RELEASE_COMMIT_$(1)); fi
	test "$$$$(git -C $(call release_dir,$(1)) rev-parse HEAD)" = "$$$$(git rev-parse '$(RELEASE_COMMIT_$(1))^{commit}')" \
	    || { echo "release $(1): the checkout in $(call release_dir,$(1)) is not at $(RELEASE_COMMIT_$(1))"; exit 1; }
	cp $(RELEASE_LIMITS) $(call release_dir,$(1))/$(RELEASE_LIMITS)
	touch $$@

# A release's own make runs one job at a time, as it did in its release run.
release-$(1): $(RELEASES_DIR)/$(1).checkout
	$$(MAKE) --no-print-directory -j 1 -C $(call release_dir,$(1)) $(RELEASE_BUILD_$(1))
	cd $(call release_dir,$(1))/$(RELEASE_LAYOUT_$(1)) && sha256sum --check --quiet $$(abspath releases/release_$(subst .,_,$(1)).sha256) \
	    || { echo "release $(1): the rebuilt final DEF differs from the one of its release run"; exit 1; }
	@echo "release $(1): final DEF rebuilt by $(RELEASE_COMMIT_$(1)) equals its release run"

# The sign-off of an earlier release alone, in its own checkout and by its own make targets.
signoff-$(1): $(RELEASES_DIR)/$(1).checkout
	status=0; \
	$$(MAKE) --no-print-directory -j 1 -C $(call release_dir,$(1)) signoff SIGNOFF_FLAGS='$$(SIGNOFF_FLAGS)' || status=1; \
	$$(MAKE) --no-print-directory release-$(1) || status=1; \
	exit $$$$status
endef

$(foreach version,1.0 1.1,$(eval $(call release_checkout,$(version))))

# The configurations of both earlier releases, which have no capture mode, must still pass the constraint
# checks of an early sign-off with the current limits.
release-early: release-1.0 release-1.1
	cd $(call release_dir,1.0) && signoff run $(RELEASE_CONFIG_1.0) --early $(RELEASE_LAYOUT_1.0)/final.def \
	    --out $(abspath $(RELEASES_DIR))/early-1.0
	cd $(call release_dir,1.1) && signoff run $(RELEASE_CONFIG_1.1) --early $(RELEASE_LAYOUT_1.1)/final.def \
	    --out $(abspath $(RELEASES_DIR))/early-1.1

# RELEASE 1.2
# Release 1.2 adds the capture mode to the constraints and keeps the routed layout of release 1.1, whose
# capture timing passes. The layout is taken into the layout folder under the names of its final stage, and
# the views, the sign-off and the own checks are made there with that stage taken as built. rtl/ holds the
# release's RTL, so its synthesis must equal the netlist that the 1.1 layout was made from.
RELEASE_1_1_LAYOUT := $(call release_dir,1.1)/$(RELEASE_LAYOUT_1.1)
RELEASE_1_1_NETLIST := $(call release_dir,1.1)/build/eco/tree/build/synth/$(TOP).v
RELEASE_VIEWS := 13_final.odb 13_final.def 13_final.v final.odb final.def

release_make = $(MAKE) --no-print-directory -o $(LAYOUT_DIR)/13_final.odb

.PHONY: release-1.2

release-1.2: release-1.1
	@mkdir -p $(LAYOUT_DIR)/reports
	for name in $(RELEASE_VIEWS); do cmp -s $(RELEASE_1_1_LAYOUT)/$$name $(LAYOUT_DIR)/$$name \
	    || cp $(RELEASE_1_1_LAYOUT)/$$name $(LAYOUT_DIR)/$$name; done
	cd $(LAYOUT_DIR) && sha256sum --check --quiet $(abspath releases/release_1_1.sha256) \
	    || { echo "release 1.2: the layout taken in is not the one of release 1.1"; exit 1; }
	$(MAKE) --no-print-directory synth
	cmp $(NETLIST) $(RELEASE_1_1_NETLIST) \
	    || { echo "release 1.2: the synthesis of rtl/ differs from the netlist of the 1.1 layout"; exit 1; }
	$(release_make) gds handoff

# RELEASE 1.1 ECO
# The ECO scripts in eco/ are those of the 1.1 release commit, which runs them in its own checkout. The spare
# cell list is written from the reports of that run.
ECO_SCRIPTS := $(sort $(wildcard eco/*.tcl eco/*.py))
RELEASE_1_1_ECO_REPORTS := $(call release_dir,1.1)/build/eco/layout/reports

.PHONY: eco-scripts spare-list

eco-scripts:
	git diff --quiet $(RELEASE_COMMIT_1.1) -- $(ECO_SCRIPTS) \
	    || { echo "eco: the scripts in eco/ differ from those of release 1.1 ($(RELEASE_COMMIT_1.1))"; exit 1; }
	@echo "eco: $(words $(ECO_SCRIPTS)) scripts equal those of release 1.1"

spare-list: release-1.1
	python3 eco/spare_list.py --summary $(RELEASE_1_1_ECO_REPORTS)/1_patch_spares.txt \
	    --places $(RELEASE_1_1_ECO_REPORTS)/1_patch_spare_places.txt --out doc/spare_cells.rst
