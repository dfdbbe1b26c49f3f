# lp revision
# The metal revision's function with clock gates, built anew from its RTL on
# the released floorplan at the ECO period. The patches of eco/veto, eco/metal
# and eco/lp are applied in that order to copies under build/lp/src.
LP_DIR = build/lp
LP_SRC = $(LP_DIR)/src
LP_PATCHES = $(METAL_PATCHES) $(sort $(wildcard eco/lp/*.patch))
LP_SRC_KEY = $(LP_DIR)/src.key
LP_SRC_DONE = $(LP_SRC)/patched
# register-file models that make read data unknown after an edge without a read
LP_KIT_MODELS = eco/lp/kitmodel/fakeregfile_32x46.v eco/lp/kitmodel/fakeregfile_64x64.v
LP_THREADS ?= 8

.PHONY: lp-src lp-synth lp-gates lp-copy lp-floorplan lp-place lp-cts lp-route lp-final lp-clocks \
	lp-clock-gates lp-checks

$(LP_SRC_KEY): FORCE
	@$(STAGE_KEY) key $@ --files $(VETO_SOURCES) $(LP_PATCHES) $(LP_KIT_MODELS)

$(LP_SRC_DONE): $(LP_SRC_KEY)
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r rtl tb model $(LP_SRC)/
	for patch in $(LP_PATCHES); do \
		patch -d $(LP_SRC) -p0 --forward --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	cp $(LP_KIT_MODELS) $(LP_SRC)/rtl/models/
	touch $@

lp-src: $(LP_SRC_DONE)

# synthesis
# Register groups named in gated_groups.txt get clock gates from their load
# enables. The list is not among the synthesis key's inputs, so a change of it
# clears that key.
LP_GROUPS = eco/lp/gated_groups.txt
LP_NETLIST = $(LP_DIR)/synth/$(DESIGN).v
LP_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(LP_DIR) RTL_DIR=$(LP_SRC)/rtl THREADS=$(LP_THREADS) \
	CLK_PERIOD_PS=$(ECO_PERIOD_PS) CLK_UNCERTAINTY_PERIOD_PS=$(CLK_PERIOD_PS) \
	SYNTH_GATED_GROUPS=$(abspath $(LP_GROUPS))

# Registers that no gate may clock: the reset synchronizers by name, and the
# track, halo and decision port registers, which the check finds by their
# ports.
LP_UNGATED = 'u_rst_*'

$(LP_DIR)/groups.key: FORCE
	@$(STAGE_KEY) key $@ --clear '$(LP_DIR)/synth/inputs.key' --files $(LP_GROUPS)

lp-synth: $(LP_SRC_DONE) $(LP_DIR)/groups.key
	$(LP_MAKE) synth
	$(MAKE) --no-print-directory lp-gates

lp-gates:
	$(PYTHON) eco/lp/gates.py --netlist $(LP_NETLIST) --ungated $(LP_UNGATED) \
		--list $(LP_DIR)/synth/reports/gates.txt | tee $(LP_DIR)/synth/reports/gates_summary.txt
	@! grep -q '^FAIL' $(LP_DIR)/synth/reports/gates_summary.txt

# layout
# The released flow with the settings and hooks of eco/lp/config.mk. Its
# files are copied beside the flow's copy, and each stage key holds the lp
# files of that stage.
LP_LAYOUT_DIR = $(abspath $(LP_DIR))/layout
LP_RESULTS = $(LP_LAYOUT_DIR)/results/asap7/$(DESIGN)/base
LP_COPY = $(LP_LAYOUT_DIR)/inputs/eco/lp
LP_FLOW_FILES = eco/lp/config.mk $(wildcard eco/lp/*.tcl)
LP_LAYOUT = $(LP_MAKE) FLOW_CONFIG=eco/lp/config.mk \
	FLOORPLAN_FILES="$(FLOORPLAN_FILES) eco/lp/config.mk eco/lp/scan_swap.tcl" \
	PLACE_FILES="$(PLACE_FILES) eco/lp/place_gates.tcl" \
	CTS_FILES="$(CTS_FILES) eco/lp/cts_pre.tcl eco/lp/cts_post.tcl"

lp-copy:
	@mkdir -p $(LP_COPY)
	@for file in $(LP_FLOW_FILES); do \
		cmp -s $$file $(LP_COPY)/$$(basename $$file) || cp $$file $(LP_COPY)/; \
	done

lp-floorplan: lp-synth lp-copy
	$(LP_LAYOUT) floorplan

lp-place: lp-floorplan
	$(LP_LAYOUT) place

lp-cts: lp-place
	$(LP_LAYOUT) cts

lp-route: lp-cts
	$(LP_LAYOUT) route

lp-final: lp-route
	$(LP_LAYOUT) final

# clock latency, skew and slew of the routed block at each corner
lp-clocks: lp-final
	$(LP_MAKE) report-clocks

# insertion delay behind every clock gate, and the register file clock pins,
# at the slow corner
LP_REPORTS = $(LP_DIR)/reports

lp-clock-gates: lp-final
	mkdir -p $(LP_REPORTS)
	RESULTS_DIR=$(LP_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SDC=$(CURDIR)/$(FUNC_SDC) \
	CLK_PERIOD_PS=$(ECO_PERIOD_PS) CLK_UNCERTAINTY_PERIOD_PS=$(CLK_PERIOD_PS) \
	GATES_REPORT=$(abspath $(LP_REPORTS))/clock_gates.txt \
		$(PNR_EXE) -exit -threads $(LP_THREADS) eco/lp/clock_gates.tcl > $(LP_REPORTS)/clock_gates.log 2>&1
	grep -A1 '^largest' $(LP_REPORTS)/clock_gates.txt

# own checks on the lp database: clock insertion, threshold mix, scan shift
# and four-state outputs, with the patched RTL and benches
lp-checks: $(LP_SRC_DONE)
	$(MAKE) --no-print-directory checks RESULTS=$(LP_RESULTS) CHECKS_DIR=$(LP_DIR)/checks \
		RTL_DIR=$(LP_SRC)/rtl XPROP_BENCH="$(LP_SRC)/tb/apb_master.sv $(LP_SRC)/tb/xprop_tb.sv" \
		CLK_PERIOD_PS=$(ECO_PERIOD_PS) CLK_UNCERTAINTY_PERIOD_PS=$(CLK_PERIOD_PS)
