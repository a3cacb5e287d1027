# Frozen releases, rebuilt from their own commits under build/release_VERSION/src

# Commits and routed DEF hashes
# The hashes are those of the layouts that run 014 (runs/014-clean-signoff-1.1.rst) rebuilt from a
# clean checkout of a41de3e. Its record gives their first 16 digits, and the full values are the
# ones the router logged for the same DEFs.
RELEASE_1.0_COMMIT := 0e48d8e
RELEASE_1.0_DEF_SHA256 := 7d2daee600920c52b10cb95448994de732060f55480f1688db425a6e9e6b08eb
RELEASE_1.0_DIR := $(BUILD)/release_1.0
RELEASE_1.1_COMMIT := a41de3e
RELEASE_1.1_DEF_SHA256 := b08ceea3a63e29c73842b33385f54cd412b05f6aae70317b7e3609539f188b24
RELEASE_1.1_DIR := $(BUILD)/release_1.1
# Release 1.2: the layout that run 017 (runs/017-clean-signoff-1.2.rst) signed off from a clean
# checkout of 38ad110
RELEASE_1.2_COMMIT := 38ad110
RELEASE_1.2_DEF_SHA256 := ddbb2715c991fba23d40002c38e22996315ae1a3cd1cedcd923b1a89cf48d0e1
RELEASE_1.2_DIR := $(BUILD)/release_1.2
# Release 1.3: the 150 MHz speed grade that run 020 (runs/020-clean-signoff-1.3.rst) signed off from
# a clean checkout of 6ca3935
RELEASE_1.3_COMMIT := 6ca3935
RELEASE_1.3_DEF_SHA256 := 607277221c6416facd3248643d174ffc89db6c6cf49074b664e86bd902d49de4
RELEASE_1.3_DIR := $(BUILD)/release_1.3

# Export of a commit
# The tree is exported again, and its build/ thrown away, whenever the commit's tree or any file
# outside build/ differs from the last export. Files written into the tree count as a difference.
release_files = (cd $(1) && find . -path ./build -prune -o -name __pycache__ -prune -o -type f ! -name '*.pyc' -print0 \
                 | LC_ALL=C sort -z | xargs -0 -r sha256sum)
define release_export
	@mkdir -p $(2)
	@if [ "$$(cat $(2)/tree 2>/dev/null)" = "$$(git rev-parse $(1)^{tree})" ] \
	    && $(call release_files,$(2)/src) 2>/dev/null | cmp -s - $(2)/files.sha256; then \
	  echo "$(2)/src: $(1) already exported"; \
	else \
	  rm -rf $(2)/src $(2)/tree $(2)/files.sha256; \
	  mkdir -p $(2)/src; \
	  git archive --format=tar $(1) | tar -x -C $(2)/src; \
	  $(call release_files,$(2)/src) > $(2)/files.sha256; \
	  git rev-parse $(1)^{tree} > $(2)/tree; \
	  echo "$(2)/src: exported $(1)"; \
	fi
endef

# Make in a release tree
# The release's make gets none of our flags or variables, since our settings (PNR_DIR, an override
# on the command line) would otherwise reach its own ?= assignments. THREADS is passed on.
release_cleared = MAKEFLAGS MFLAGS MAKELEVEL MAKEOVERRIDES GNUMAKEFLAGS \
    $(foreach name,$(filter-out .% MAKE% SHELL,$(.VARIABLES)),$(if $(filter file override command,$(firstword $(origin $(name)))),$(name)))
define release_make
	@echo "make -C $(1) $(2) THREADS=$(THREADS)"
	@env $(addprefix -u ,$(release_cleared)) $(MAKE) --no-print-directory -C $(1) $(2) THREADS=$(THREADS)
endef

# Routed DEF against the recorded hash: $(call release_compare,VERSION,DEF,SHA256)
define release_compare
	@test -f $(2) || { echo "FAIL release $(1): no routed DEF $(2)"; exit 1; }
	@actual=$$(sha256sum $(2) | cut -d' ' -f1); \
	if [ "$$actual" = "$(3)" ]; then \
	  echo "release $(1): routed DEF sha256 $$actual as recorded"; \
	else \
	  echo "FAIL release $(1): routed DEF sha256 $$actual, recorded $(or $(3),nothing)"; \
	  exit 1; \
	fi
endef

.PHONY: releases release-1.0 release-1.1 release-1.2 release-1.3 release-1.0-signoff release-1.1-signoff \
        release-1.2-signoff release-1.3-signoff
releases: release-1.0 release-1.1 release-1.2 release-1.3

# Release 1.0: the flow to the finished layout
release-1.0:
	$(call release_export,$(RELEASE_1.0_COMMIT),$(RELEASE_1.0_DIR))
	$(call release_make,$(RELEASE_1.0_DIR)/src,pnr-final)
	$(call release_compare,1.0,$(RELEASE_1.0_DIR)/src/build/pnr/final.def,$(RELEASE_1.0_DEF_SHA256))

# Release 1.1: the 1.0 flow, then the metal-only ECO on its routed database
release-1.1:
	$(call release_export,$(RELEASE_1.1_COMMIT),$(RELEASE_1.1_DIR))
	$(call release_make,$(RELEASE_1.1_DIR)/src,eco-final)
	$(call release_compare,1.1,$(RELEASE_1.1_DIR)/src/build/eco1/pnr/final.def,$(RELEASE_1.1_DEF_SHA256))

# Release 1.2: the flow to the finished layout, with clock gates and the power clock tree
release-1.2:
	$(call release_export,$(RELEASE_1.2_COMMIT),$(RELEASE_1.2_DIR))
	$(call release_make,$(RELEASE_1.2_DIR)/src,pnr-final)
	$(call release_compare,1.2,$(RELEASE_1.2_DIR)/src/build/pnr/final.def,$(RELEASE_1.2_DEF_SHA256))

# Release 1.3: the 1.2 flow at 6.6 ns, with the SRAM clock lead set by macro class
release-1.3:
	$(call release_export,$(RELEASE_1.3_COMMIT),$(RELEASE_1.3_DIR))
	$(call release_make,$(RELEASE_1.3_DIR)/src,pnr-final)
	$(call release_compare,1.3,$(RELEASE_1.3_DIR)/src/build/pnr/final.def,$(RELEASE_1.3_DEF_SHA256))

# Sign-off of a release in its own tree, after the inputs that its own make signoff builds first.
# Each is a whole sign-off of about 1.5 hours and is run by hand.
# The lock check compares nothing here. The sign-off command looks for the locked files at a place
# relative to the project root, finds none beside a tree under build/, and reports the check as
# not applicable. Today's locks would not serve either, because the locked bench has changed since
# those releases. Runs 011, 014 and 017 checked each release against the locks of its time.
release-1.0-signoff: release-1.0
	$(call release_make,$(RELEASE_1.0_DIR)/src,synth sky130 handoff check-clock-tree)
	cd $(RELEASE_1.0_DIR)/src && signoff run signoff/meerkat_trr.toml -j $(THREADS) --out build/signoff_full

release-1.1-signoff: release-1.1
	$(call release_make,$(RELEASE_1.1_DIR)/src,eco-src eco-synth eco-sky130 eco-final eco-equiv)
	cd $(RELEASE_1.1_DIR)/src && signoff run signoff/meerkat_trr_eco1.toml -j $(THREADS) --out build/signoff_eco1

# Release 1.2 judges itself against its own rebuild of release 1.1, so its whole make signoff runs
release-1.2-signoff: release-1.2
	$(call release_make,$(RELEASE_1.2_DIR)/src,signoff)

# Release 1.3 judges itself against its own rebuild of release 1.2, as 1.2 does
release-1.3-signoff: release-1.3
	$(call release_make,$(RELEASE_1.3_DIR)/src,signoff)
