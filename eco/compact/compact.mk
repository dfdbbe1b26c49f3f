# compact revision, layout
# The fast revision's RTL and flow in an outline of its own. The fast rules
# run with the compact build folder, settings and floorplan options.
COMPACT_DIR = build/compact
COMPACT_PNR_DIR ?= $(COMPACT_DIR)/layout
COMPACT_FLOORPLAN_ARGS = --core 182.736 129.06 --stores edges --mirror-east --slot-margin 0.28
COMPACT_FLOW_FILES = eco/compact/config.mk $(wildcard eco/compact/*.tcl)
COMPACT_VARIABLES = FAST_PNR_DIR=$(COMPACT_PNR_DIR) FAST_FLOW_CONFIG=eco/compact/config.mk \
	FAST_MORE_FLOW_FILES="$(COMPACT_FLOW_FILES)" FAST_FLOORPLAN_ARGS="$(COMPACT_FLOORPLAN_ARGS)"
COMPACT_RESULTS = $(abspath $(COMPACT_PNR_DIR))/layout/results/asap7/$(DESIGN)/base

.PHONY: compact-synth compact-floorplan compact-place compact-cts compact-route compact-final compact-clocks \
	compact-clock-gates

compact-synth compact-floorplan compact-place compact-cts compact-route compact-final compact-clocks compact-clock-gates:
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

# measure
# Cell area by kind, and the worst endpoints of a sign-off run by class,
# timed by the open timer on sign-off's parasitics and constraints.
COMPACT_MEASURE_DEF ?= $(abspath $(COMPACT_DIR))/spare/layout/results/asap7/$(DESIGN)/spare/6_final.def
COMPACT_MEASURE_SIGNOFF ?= build/signoff/dtt_sector_compact
COMPACT_MEASURE_ENDS = 3000

.PHONY: compact-area compact-measure-ends compact-crossings

compact-area:
	$(PYTHON) eco/compact/measure/area_by_kind.py --def $(COMPACT_MEASURE_DEF) \
		--netlist $(COMPACT_PNR_DIR)/synth/$(DESIGN).v --placed $(COMPACT_RESULTS)/3_place.def --lef $(CELL_LEFS)

compact-measure-ends:
	for corner in slow fast; do \
		SIGNOFF_DIR=$(abspath $(COMPACT_MEASURE_SIGNOFF)) REPORT_DEF=$(abspath $(COMPACT_MEASURE_DEF)) \
		REPORT_CORNER=$$corner REPORT_ENDS=$(COMPACT_MEASURE_ENDS) PLATFORM_DIR=$(PLATFORM_DIR) \
			openroad -exit -no_splash -threads 4 eco/compact/measure/endpoints.tcl \
			> $(COMPACT_MEASURE_SIGNOFF)/ends_$$corner.txt 2>&1 || exit 1; \
	done
	$(PYTHON) eco/fast/measure/classes.py --slow $(COMPACT_MEASURE_SIGNOFF)/ends_slow.txt \
		--fast $(COMPACT_MEASURE_SIGNOFF)/ends_fast.txt

compact-crossings:
	$(PYTHON) eco/compact/measure/store_crossings.py --def $(COMPACT_MEASURE_DEF) \
		--lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# halo link margins between two sectors of one database, by the open timer
# on sign-off's parasitics and constraints
.PHONY: compact-halo-link

compact-halo-link:
	for corner in fast typical slow; do \
		SIGNOFF_DIR=$(abspath $(COMPACT_MEASURE_SIGNOFF)) REPORT_DEF=$(abspath $(COMPACT_MEASURE_DEF)) \
		REPORT_CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) \
			openroad -exit -no_splash -threads 4 eco/compact/measure/halo_link.tcl \
			> $(COMPACT_MEASURE_SIGNOFF)/halo_link_$$corner.txt 2>&1 || exit 1; \
		grep '^halo \(link_margin\|setup_input\|setup_output\|hold_input\)' $(COMPACT_MEASURE_SIGNOFF)/halo_link_$$corner.txt; \
	done
