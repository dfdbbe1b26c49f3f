# fast revision, layout
# The lp stepping's function for frames of up to 35 clocks, synthesized and
# laid out again on the released floorplan at 712 ps. The setup uncertainty
# stays the base's (22.7 ps), so it is taken from the base period.
FAST_PERIOD_PS = 712
FAST_THREADS ?= 8
FAST_RTL_SRC ?= $(FAST_SRC)
FAST_PNR_DIR ?= $(FAST_DIR)/layout
FAST_GROUPS = eco/lp/gated_groups.txt
# Synthesis finds no reset input in the whole block by itself, and without one
# it leaves every register with a synchronous reset ungated.
FAST_RESET_INPUTS = rst_n presetn
FAST_NETLIST = $(FAST_PNR_DIR)/synth/$(DESIGN).v
# A derivative layout of the same RTL (the compact revision) sets its own
# build folder, flow settings, hooks and floorplan options here.
FAST_FLOW_CONFIG ?= eco/fast/config.mk
FAST_MORE_FLOW_FILES ?=
FAST_FLOORPLAN_ARGS ?=
FAST_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(FAST_PNR_DIR) RTL_DIR=$(FAST_RTL_SRC)/rtl \
	THREADS=$(FAST_THREADS) CLK_PERIOD_PS=$(FAST_PERIOD_PS) CLK_UNCERTAINTY_PERIOD_PS=$(CLK_PERIOD_PS) \
	SYNTH_GATED_GROUPS=$(abspath $(FAST_GROUPS)) SYNTH_RESET_INPUTS="$(FAST_RESET_INPUTS)" \
	FLOORPLAN_ARGS="$(FAST_FLOORPLAN_ARGS)"

.PHONY: fast-synth fast-gates fast-copy fast-floorplan fast-place fast-cts fast-route fast-final \
	fast-clocks fast-clock-gates fast-timing

# synthesis
$(FAST_PNR_DIR)/groups.key: FORCE
	@mkdir -p $(FAST_PNR_DIR)
	@$(STAGE_KEY) key $@ --clear '$(FAST_PNR_DIR)/synth/inputs.key' --files $(FAST_GROUPS) \
		--values "$(FAST_RESET_INPUTS)"

fast-synth: $(FAST_SRC_DONE) $(FAST_PNR_DIR)/groups.key
	$(FAST_MAKE) synth
	$(MAKE) --no-print-directory fast-gates

fast-gates:
	$(PYTHON) eco/lp/gates.py --netlist $(FAST_NETLIST) --ungated $(LP_UNGATED) \
		--list $(FAST_PNR_DIR)/synth/reports/gates.txt | tee $(FAST_PNR_DIR)/synth/reports/gates_summary.txt
	@! grep -q '^FAIL' $(FAST_PNR_DIR)/synth/reports/gates_summary.txt

# layout
# The lp hooks and settings, with the fast settings after them. Both folders
# are copied beside the flow's copy.
FAST_LAYOUT_DIR = $(abspath $(FAST_PNR_DIR))/layout
FAST_RESULTS = $(FAST_LAYOUT_DIR)/results/asap7/$(DESIGN)/base
FAST_FLOW_FILES = eco/fast/config.mk $(wildcard eco/fast/*.tcl)
FAST_LAYOUT = $(FAST_MAKE) FLOW_CONFIG=$(FAST_FLOW_CONFIG) \
	FLOORPLAN_FILES="$(FLOORPLAN_FILES) eco/lp/config.mk eco/fast/config.mk $(FAST_MORE_FLOW_FILES) eco/lp/scan_swap.tcl" \
	PLACE_FILES="$(PLACE_FILES) eco/lp/place_gates.tcl $(wildcard eco/fast/place_*.tcl)" \
	CTS_FILES="$(CTS_FILES) eco/lp/cts_pre.tcl eco/lp/cts_post.tcl $(wildcard eco/fast/cts_*.tcl)" \
	ROUTE_FILES="$(wildcard eco/fast/route_*.tcl)"

fast-copy:
	@mkdir -p $(FAST_LAYOUT_DIR)/inputs/eco/lp $(FAST_LAYOUT_DIR)/inputs/eco/fast
	@for file in $(LP_FLOW_FILES); do \
		cmp -s $$file $(FAST_LAYOUT_DIR)/inputs/eco/lp/$$(basename $$file) || cp $$file $(FAST_LAYOUT_DIR)/inputs/eco/lp/; \
	done
	@for file in $(FAST_FLOW_FILES); do \
		cmp -s $$file $(FAST_LAYOUT_DIR)/inputs/eco/fast/$$(basename $$file) || cp $$file $(FAST_LAYOUT_DIR)/inputs/eco/fast/; \
	done
	@for file in $(FAST_MORE_FLOW_FILES); do \
		mkdir -p $(FAST_LAYOUT_DIR)/inputs/$$(dirname $$file); \
		cmp -s $$file $(FAST_LAYOUT_DIR)/inputs/$$file || cp $$file $(FAST_LAYOUT_DIR)/inputs/$$file; \
	done

fast-floorplan: fast-synth fast-copy
	$(FAST_LAYOUT) floorplan

fast-place: fast-floorplan
	$(FAST_LAYOUT) place

fast-cts: fast-place
	$(FAST_LAYOUT) cts

fast-route: fast-cts
	$(FAST_LAYOUT) route

fast-final: fast-route
	$(FAST_LAYOUT) final

# reports
fast-clocks: fast-final
	$(FAST_MAKE) report-clocks

fast-timing:
	$(FAST_MAKE) report-timing REPORT_STAGE=$(REPORT_STAGE)

FAST_REPORTS = $(FAST_PNR_DIR)/reports

fast-clock-gates: fast-final
	mkdir -p $(FAST_REPORTS)
	RESULTS_DIR=$(FAST_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SDC=$(CURDIR)/$(FUNC_SDC) \
	CLK_PERIOD_PS=$(FAST_PERIOD_PS) CLK_UNCERTAINTY_PERIOD_PS=$(CLK_PERIOD_PS) \
	GATES_REPORT=$(abspath $(FAST_REPORTS))/clock_gates.txt \
		$(PNR_EXE) -exit -threads $(FAST_THREADS) eco/lp/clock_gates.tcl > $(FAST_REPORTS)/clock_gates.log 2>&1
	grep -A1 '^largest' $(FAST_REPORTS)/clock_gates.txt

# measure
# Worst endpoints of a sign-off database at each corner, with sign-off's
# extracted parasitics, sorted into classes by eco/fast/measure/classes.py.
# The lp database is timed at 712 ps by sign-off's timing alone first.
FAST_MEASURE_DIR = $(FAST_DIR)/measure
FAST_MEASURE_SIGNOFF = $(FAST_MEASURE_DIR)/lp712
FAST_MEASURE_ENDS = 3000

.PHONY: fast-measure fast-measure-ends

$(FAST_MEASURE_DIR)/lp712.toml: signoff/dtt_sector_lp.toml
	mkdir -p $(dir $@)
	sed -e 's/CLK_PERIOD_PS = "734"/CLK_PERIOD_PS = "$(FAST_PERIOD_PS)"/' \
		-e 's/^period_ns = 0.734/period_ns = 0.$(FAST_PERIOD_PS)/' -e 's/^max = 0.734/max = 0.$(FAST_PERIOD_PS)/' $< > $@
	@test $$(diff $< $@ | grep -c '^>') = 3 || { echo "FAIL fast-measure: the period is not set in three places"; exit 1; }

fast-measure: $(FAST_MEASURE_DIR)/lp712.toml lp-spare
	-signoff run $< --only timing -j $(FAST_THREADS) -v --out $(FAST_MEASURE_SIGNOFF) > $(FAST_MEASURE_DIR)/lp712.log 2>&1
	grep -E '^(PASS|FAIL)|setup/func/SS|hold/func/FF' $(FAST_MEASURE_DIR)/lp712.log
	$(MAKE) --no-print-directory fast-measure-ends SIGNOFF_DIR=$(FAST_MEASURE_SIGNOFF) \
		REPORT_DB=$(LP_SPARE_RESULTS)/6_final.odb

fast-measure-ends:
	for corner in slow fast; do \
		SIGNOFF_DIR=$(abspath $(SIGNOFF_DIR)) REPORT_DB=$(abspath $(REPORT_DB)) REPORT_CORNER=$$corner REPORT_ENDS=$(FAST_MEASURE_ENDS) \
		PLATFORM_DIR=$(PLATFORM_DIR) \
		CLK_PERIOD_PS=$(FAST_PERIOD_PS) CLK_UNCERTAINTY_PERIOD_PS=$(CLK_PERIOD_PS) \
			$(PNR_EXE) -exit -threads $(FAST_THREADS) eco/fast/measure/endpoints.tcl \
			> $(SIGNOFF_DIR)/ends_$$corner.txt 2>&1 || exit 1; \
	done
	$(PYTHON) eco/fast/measure/classes.py --slow $(SIGNOFF_DIR)/ends_slow.txt --fast $(SIGNOFF_DIR)/ends_fast.txt
