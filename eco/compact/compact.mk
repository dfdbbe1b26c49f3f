# compact revision, layout
# The fast revision's RTL and flow in an outline of its own. The fast rules
# run with the compact build folder, settings and floorplan options.
COMPACT_DIR = build/compact
COMPACT_PNR_DIR ?= $(COMPACT_DIR)/layout
COMPACT_FLOORPLAN_ARGS = --core 182.736 129.06 --stores edges --mirror-east
COMPACT_FLOW_FILES = eco/compact/config.mk $(wildcard eco/compact/*.tcl)
COMPACT_VARIABLES = FAST_PNR_DIR=$(COMPACT_PNR_DIR) FAST_FLOW_CONFIG=eco/compact/config.mk \
	FAST_MORE_FLOW_FILES="$(COMPACT_FLOW_FILES)" FAST_FLOORPLAN_ARGS="$(COMPACT_FLOORPLAN_ARGS)"
COMPACT_RESULTS = $(abspath $(COMPACT_PNR_DIR))/layout/results/asap7/$(DESIGN)/base

.PHONY: compact-synth compact-floorplan compact-place compact-cts compact-route compact-final

compact-synth compact-floorplan compact-place compact-cts compact-route compact-final:
	$(MAKE) --no-print-directory $(patsubst compact-%,fast-%,$@) $(COMPACT_VARIABLES)

# spare cells, own checks, sign-off and hand-off views
# The fast revision's rules, with the compact folders and names. The floorplan
# check takes the same outline options as the floorplan script.
COMPACT_RELEASE_VARIABLES = $(COMPACT_VARIABLES) FAST_SPARE_DIR=$(COMPACT_DIR)/spare \
	FAST_CHECKS_DIR=$(COMPACT_DIR)/checks FAST_SIGNOFF_NAME=dtt_sector_compact FAST_PICTURE=doc/layout_compact.png \
	FAST_VIEWS_DIR=$(abspath $(COMPACT_DIR))/handoff FAST_EQUIV_FINAL_DIR=$(COMPACT_DIR)/equiv_final \
	FLOORPLAN_CHECK_ARGS="$(COMPACT_FLOORPLAN_ARGS)"

COMPACT_RELEASE_RULES = compact-spare compact-spare-report compact-floorplan-check compact-final-checks \
	compact-power-cells compact-views compact-views-check compact-picture compact-equiv

.PHONY: $(COMPACT_RELEASE_RULES) signoff-compact

$(COMPACT_RELEASE_RULES):
	$(MAKE) --no-print-directory $(patsubst compact-%,fast-%,$@) $(COMPACT_RELEASE_VARIABLES)

signoff-compact:
	$(MAKE) --no-print-directory signoff-fast $(COMPACT_RELEASE_VARIABLES)
