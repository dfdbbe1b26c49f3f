ECO_PERIOD_PS = 734
ECO_ROUNDS = round1
ECO_THREADS ?= 4
ECO_DIR = $(abspath build/eco)

# Setup is repaired with 10 ps in hand, because sign-off extracts the layout
# on its own, and its worst setup slack has differed from the layout tool's
# by up to 3 ps either way. Hold is repaired to 5 ps, and to 15 ps at the
# link input registers, which sign-off reads up to 10 ps worse.
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN ?= 5
ECO_PORT_HOLD_PS ?= 10

# The touched cells of all rounds together, as a share of the base's cells.
ECO_TOUCH_LIMIT_PCT = 6

.PHONY: eco eco-start eco-count eco-equiv eco-cases eco-checks

# start, as frozen
# The frozen check compares the final layout with this copy of the base's
# routed database, which is made before the first round and never written by
# a round.
ECO_START = $(ECO_DIR)/start
ECO_START_FILES = $(foreach ext,odb def v sdc,$(ECO_START)/$(DESIGN).$(ext))
ECO_KEYS = $(ECO_DIR)/keys

$(ECO_START)/$(DESIGN).%: $(RESULTS)/6_final.%
	mkdir -p $(@D)
	cp $< $@

eco-start: $(ECO_START_FILES)

# rounds
ECO_LAYOUT_DIR = $(ECO_DIR)/layout
ECO_RESULTS = $(ECO_LAYOUT_DIR)/results/asap7/$(DESIGN)/eco
ECO_LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(LAYOUT_COPY)/flow/config.mk WORK_HOME=$(ECO_LAYOUT_DIR) FLOW_VARIANT=eco \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(ECO_THREADS) DONT_USE_CELLS="$(DONT_USE)" \
	ASAP7_USE_VT="$(VT_LIST)" FLOW_SDC=$(LAYOUT_COPY)/$(FUNC_SDC) PROJECT_DIR=$(CURDIR) \
	CLK_PERIOD_PS=$(ECO_PERIOD_PS) CLK_UNCERTAINTY_PERIOD_PS=$(CLK_PERIOD_PS)
ECO_SETTINGS = "$(ECO_PERIOD_PS) $(ECO_THREADS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_PORT_HOLD_PS)" \
	"$(VT_LIST)" "$(DONT_USE)"

# Each round starts from the database of the round before it, the first
# from the frozen start. A round's key covers its script, the settings, the
# flow's scripts and the round before it. A changed key clears the round's
# result and the final database, and the keys of later rounds change with it.
ECO_PREVIOUS = $(ECO_START)/$(DESIGN).odb
ECO_PREVIOUS_KEY = $(ECO_START_FILES)

define eco_round
$(ECO_KEYS)/$(1).key: layout-copy $(ECO_PREVIOUS_KEY) FORCE
	@$$(STAGE_KEY) key $$@ --clear '$(ECO_RESULTS)/$(1).*' '$(ECO_RESULTS)/$(1)_*' '$(ECO_RESULTS)/6_*' \
		--files $(ECO_PREVIOUS_KEY) eco/$(1).tcl $(FLOORPLAN_FILES) $(PLACE_FILES) $(CTS_FILES) $(FINISH_FILES) \
		--values $(ECO_SETTINGS)

$(ECO_RESULTS)/$(1).odb: $(ECO_KEYS)/$(1).key | $(ECO_START_FILES)
	$(ECO_LAYOUT) run RUN_SCRIPT=$(CURDIR)/eco/$(1).tcl RUN_LOG_NAME_STEM=$(1) ECO_ROUND=$(1) \
		ECO_INPUT=$(ECO_PREVIOUS) ECO_OUTPUT=$$@ \
		ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_PORT_HOLD_PS=$(ECO_PORT_HOLD_PS)

ECO_PREVIOUS := $(ECO_RESULTS)/$(1).odb
ECO_PREVIOUS_KEY := $(ECO_KEYS)/$(1).key
endef

$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(round))))

# final database, report and GDS
# The last round takes the place of the fill stage, so that the flow's own
# final report and GDS merge run on it unchanged.
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_PREVIOUS)
	cp $< $@
	cp $(<:.odb=.sdc) $(@:.odb=.sdc)

$(foreach ext,odb def v spef,$(ECO_RESULTS)/6_final.$(ext)) &: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_LAYOUT) do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_LAYOUT) do-gds

eco: eco-start $(ECO_RESULTS)/6_final.gds

# touched cells
eco-count: $(ECO_START)/$(DESIGN).def $(ECO_RESULTS)/6_final.def
	$(PYTHON) eco/count_cells.py --base $(ECO_START)/$(DESIGN).def --eco $(ECO_RESULTS)/6_final.def \
		--limit-pct $(ECO_TOUCH_LIMIT_PCT) --list $(ECO_DIR)/touched.txt

# equivalence with the frozen netlist
include $(TOOLS_DIR)/eco_equiv.mk

eco-equiv: $(ECO_START)/$(DESIGN).v $(ECO_RESULTS)/6_final.v
	$(call eco_equiv,$(ECO_START)/$(DESIGN).v,$(ECO_RESULTS)/6_final.v)

# own checks on the ECO database
eco-checks: $(ECO_RESULTS)/6_final.def
	$(MAKE) --no-print-directory checks RESULTS=$(ECO_RESULTS) CHECKS_DIR=$(ECO_DIR)/checks \
		CLK_PERIOD_PS=$(ECO_PERIOD_PS) CLK_UNCERTAINTY_PERIOD_PS=$(CLK_PERIOD_PS)

# test cases of 34-clock frames
# The ECO revision's testbench reads its 34-clock workload from here.
ECO_CASES = $(ECO_DIR)/cases/workload34/stim.hex
ECO_CASES_KEY = $(ECO_KEYS)/cases.key

$(ECO_CASES_KEY): FORCE
	@$(STAGE_KEY) key $@ --files eco/cases.py $(sort $(wildcard model/*.py))

$(ECO_CASES): $(ECO_CASES_KEY)
	$(PYTHON) eco/cases.py --out $(ECO_DIR)/cases

eco-cases: $(ECO_CASES)

# The ECO revision's sign-off runs its testbench on these cases.
signoff-eco: $(ECO_CASES)
