# EARLIER RELEASES
# Each earlier release is built by its own commit, checked out in the build folder with git worktree, and by
# that commit's own targets. Its final DEF must then equal the one of its release run. The locked limits are
# the specification's and bind every release, so each checkout gets the current copy before it is judged.
RELEASES_DIR := $(BUILD)/releases
RELEASE_LIMITS := signoff/$(TOP).limits.toml

RELEASE_COMMIT_1.0 := e9c2995
RELEASE_COMMIT_1.1 := bd0e0e9
RELEASE_COMMIT_1.2 := 95da881
RELEASE_COMMIT_2.0 := 698fb52
RELEASE_BUILD_1.0 := build/layout/final.def
RELEASE_BUILD_1.1 := eco
RELEASE_BUILD_1.2 := release-1.2
RELEASE_BUILD_2.0 := build/layout/final.def
RELEASE_LAYOUT_1.0 := build/layout
RELEASE_LAYOUT_1.1 := build/eco/tree/build/layout
RELEASE_LAYOUT_1.2 := build/layout
RELEASE_LAYOUT_2.0 := build/layout
RELEASE_CONFIG_1.0 := signoff/$(TOP).toml
RELEASE_CONFIG_1.1 := signoff/$(TOP)_1p1.toml
RELEASE_CONFIG_1.2 := signoff/$(TOP)_1p2.toml
RELEASE_CONFIG_2.0 := signoff/$(TOP)_2p0.toml

release_dir = $(RELEASES_DIR)/$(1)

.PHONY: release-1.0 release-1.1 release-1.2 release-2.0 signoff-1.0 signoff-1.1 signoff-1.2 signoff-2.0 release-early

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

$(foreach version,1.0 1.1 1.2 2.0,$(eval $(call release_checkout,$(version))))

# The configurations of the earlier releases must still pass the constraint checks of an early sign-off with
# the current limits. Release 1.2 keeps the 1.1 layout, so its checksum is the one of release 1.1.
release-early: release-1.0 release-1.1 release-1.2 release-2.0
	$(foreach version,1.0 1.1 1.2 2.0,cd $(call release_dir,$(version)) && signoff run $(RELEASE_CONFIG_$(version)) \
	    --early $(RELEASE_LAYOUT_$(version))/final.def --out $(abspath $(RELEASES_DIR))/early-$(version) && cd $(CURDIR) &&) true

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
