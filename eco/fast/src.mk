# fast revision, sources
# The lp revision's sources for frames of up to 35 clocks. The veto, metal
# and lp patches, then those of eco/fast, are applied to copies under
# build/fast. The bench and model patches are applied once they exist.
FAST_DIR = build/fast
FAST_SRC = $(FAST_DIR)/src
FAST_RTL_PATCH = eco/fast/rtl.patch
FAST_PATCHES = $(LP_PATCHES) $(FAST_RTL_PATCH) $(wildcard eco/fast/tb.patch eco/fast/model.patch)
FAST_SRC_KEY = $(FAST_DIR)/src.key
FAST_SRC_DONE = $(FAST_SRC)/patched

# The 34-clock build sets the largest frame length back to 34, which also
# gives the lp revision's ID. A patch is used rather than an edit in place,
# because patch fails when its context no longer matches dtt_pkg.
FAST34_PATCH = eco/fast/frame34.patch
FAST34_SRC = $(FAST_DIR)/src34
FAST34_SRC_KEY = $(FAST_DIR)/src34.key
FAST34_SRC_DONE = $(FAST34_SRC)/patched

.PHONY: fast-src fast34-src

# $(call fast_copy,FOLDER,PATCHES)
define fast_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl tb model $(1)/
	for patch in $(2); do \
		patch -d $(1) -p0 --forward --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	cp $(LP_KIT_MODELS) $(1)/rtl/models/
	touch $(1)/patched
endef

$(FAST_SRC_KEY): FORCE
	@$(STAGE_KEY) key $@ --files $(VETO_SOURCES) $(FAST_PATCHES) $(LP_KIT_MODELS)

$(FAST_SRC_DONE): $(FAST_SRC_KEY)
	$(call fast_copy,$(FAST_SRC),$(FAST_PATCHES))

fast-src: $(FAST_SRC_DONE)

$(FAST34_SRC_KEY): FORCE
	@$(STAGE_KEY) key $@ --files $(VETO_SOURCES) $(FAST_PATCHES) $(FAST34_PATCH) $(LP_KIT_MODELS)

$(FAST34_SRC_DONE): $(FAST34_SRC_KEY)
	$(call fast_copy,$(FAST34_SRC),$(FAST_PATCHES) $(FAST34_PATCH))

fast34-src: $(FAST34_SRC_DONE)

# lp checks on the 34-clock build
# The lp revision's targets run in a make of their own whose lp folder is
# build/fast/lp34. Its copy takes the lp patches, the fast RTL patch and the
# 34-clock setting, and keeps the lp bench and model, which read ID revision
# 3 and take a 35-clock frame as an error. The lockstep runs compare it with
# the metal RTL.
FAST34_LP_DIR = $(FAST_DIR)/lp34
FAST34_LP_PATCHES = $(LP_PATCHES) $(FAST_RTL_PATCH) $(FAST34_PATCH)
FAST34_LP_MAKE = $(MAKE) --no-print-directory LP_DIR=$(FAST34_LP_DIR) LP_PATCHES="$(FAST34_LP_PATCHES)"
FAST34_LP_CHECKS = lp-src lp-sim lp-lockstep lp-gate-check lp-mutants

.PHONY: $(FAST34_LP_CHECKS:%=fast34-%) fast34-lp-checks

$(FAST34_LP_CHECKS:%=fast34-%): fast34-%:
	$(FAST34_LP_MAKE) $*

# one make for all four, so that they run in turn on one copy
fast34-lp-checks:
	$(FAST34_LP_MAKE) $(filter-out lp-src,$(FAST34_LP_CHECKS))
