# metal revision, layout
# The fix is made on a copy of the spare revision's final database from its
# spare cells, in the metal and via layers alone.
METAL_LAYOUT_ROOT = build/metal
METAL_START = $(METAL_LAYOUT_ROOT)/start
METAL_START_FILES = $(foreach ext,odb def v sdc spef,$(METAL_START)/$(DESIGN).$(ext))
METAL_FIX = metal
METAL_USED = eco/spare/used.txt

$(METAL_START)/$(DESIGN).%: $(SPARE_RESULTS)/6_final.%
	mkdir -p $(@D)
	cp $< $@

$(METAL_START)/$(DESIGN).sdc: $(SPARE_RESULTS)/6_1_fill.sdc
	mkdir -p $(@D)
	cp $< $@

.PHONY: metal-start metal-synth metal metal-report metal-count metal-used-check metal-checks signoff-metal

metal-start: $(METAL_START_FILES)

# synthesis of the patched RTL, with the base's settings
METAL_SYNTH_NETLIST = $(METAL_LAYOUT_ROOT)/synth/$(DESIGN).v

metal-synth: $(METAL_SRC_DONE)
	$(MAKE) --no-print-directory synth BUILD_DIR=$(METAL_LAYOUT_ROOT) RTL_DIR=$(METAL_SRC)/rtl

# round
METAL_THREADS ?= 4
METAL_LAYOUT_DIR = $(abspath $(METAL_LAYOUT_ROOT))/layout
METAL_RESULTS = $(METAL_LAYOUT_DIR)/results/asap7/$(DESIGN)/metal
METAL_KEYS = $(METAL_LAYOUT_ROOT)/keys
METAL_LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(LAYOUT_COPY)/flow/config.mk WORK_HOME=$(METAL_LAYOUT_DIR) FLOW_VARIANT=metal \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(METAL_THREADS) DONT_USE_CELLS="$(DONT_USE)" \
	ASAP7_USE_VT="$(VT_LIST)" FLOW_SDC=$(LAYOUT_COPY)/$(FUNC_SDC) PROJECT_DIR=$(CURDIR) \
	CLK_PERIOD_PS=$(ECO_PERIOD_PS) CLK_UNCERTAINTY_PERIOD_PS=$(CLK_PERIOD_PS)
METAL_LIBERTY = $(filter-out %FAKE.lib,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT RVT SLVT, \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))

$(METAL_KEYS)/round.key: layout-copy $(METAL_START_FILES) FORCE
	@$(STAGE_KEY) key $@ --clear '$(METAL_RESULTS)/metal.*' '$(METAL_RESULTS)/metal_*' '$(METAL_RESULTS)/6_*' \
		--files $(METAL_START_FILES) $(METAL_USED) eco/metal/plan.py eco/metal/round.tcl eco/route_held.tcl \
		eco/splice_routes.py eco/finish_held.tcl eco/report_extracted.tcl $(FLOORPLAN_FILES) $(PLACE_FILES) \
		$(CTS_FILES) $(FINISH_FILES) --values "$(ECO_PERIOD_PS) $(METAL_THREADS) $(METAL_FIX)" "$(VT_LIST)" "$(DONT_USE)"

# The plan names the nets of the fix, found by function and structure in the
# start netlist. The round takes the nearest free spares, connects them with
# the changed nets unrouted, those nets are routed with every other net held,
# and their wiring is put back into the patched database.
METAL_HELD = HELD_NETS=$(METAL_RESULTS)/metal_nets.txt ECO_STEM=metal

$(METAL_RESULTS)/metal.odb: $(METAL_KEYS)/round.key
	mkdir -p $(METAL_RESULTS)
	$(PYTHON) eco/metal/plan.py --netlist $(METAL_START)/$(DESIGN).v --liberty $(METAL_LIBERTY) \
		--out $(METAL_RESULTS)/metal_plan.tcl
	$(METAL_LAYOUT) run RUN_SCRIPT=$(CURDIR)/eco/metal/round.tcl RUN_LOG_NAME_STEM=metal ECO_STEM=metal \
		METAL_INPUT=$(abspath $(METAL_START))/$(DESIGN).odb METAL_PLAN=$(METAL_RESULTS)/metal_plan.tcl \
		METAL_FIX=$(METAL_FIX) METAL_USED_IN=$(CURDIR)/$(METAL_USED) METAL_USED_OUT=$(METAL_RESULTS)/metal_used.txt \
		METAL_OUTPUT=$(METAL_RESULTS)/metal_patched.def
	$(METAL_LAYOUT) run RUN_SCRIPT=$(CURDIR)/eco/route_held.tcl RUN_LOG_NAME_STEM=metal_route $(METAL_HELD) \
		HELD_DEF_IN=$(METAL_RESULTS)/metal_patched.def HELD_DEF_OUT=$(METAL_RESULTS)/metal_routed.def
	$(PYTHON) eco/splice_routes.py --patched $(METAL_RESULTS)/metal_patched.def \
		--routed $(METAL_RESULTS)/metal_routed.def --nets $(METAL_RESULTS)/metal_nets.txt \
		--out $(METAL_RESULTS)/metal_spliced.def
	$(METAL_LAYOUT) run RUN_SCRIPT=$(CURDIR)/eco/finish_held.tcl RUN_LOG_NAME_STEM=metal_finish $(METAL_HELD) \
		HELD_DEF_IN=$(METAL_RESULTS)/metal_spliced.def HELD_SDC=$(abspath $(METAL_START))/$(DESIGN).sdc HELD_OUTPUT=$@

# final database, report and GDS, as in the rounds
$(METAL_RESULTS)/6_1_fill.odb: $(METAL_RESULTS)/metal.odb
	cp $< $@
	cp $(<:.odb=.sdc) $(@:.odb=.sdc)

$(foreach ext,odb def v spef,$(METAL_RESULTS)/6_final.$(ext)) &: $(METAL_RESULTS)/6_1_fill.odb
	$(METAL_LAYOUT) do-6_report

$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_final.def
	$(METAL_LAYOUT) do-gds

metal: metal-start $(METAL_RESULTS)/6_final.gds

# The committed table of used spares must be what the round wrote, so that
# the next fix starts from it.
metal-used-check: $(METAL_RESULTS)/metal.odb
	diff $(METAL_USED) $(METAL_RESULTS)/metal_used.txt && echo "PASS used spares: $(METAL_USED) is the round's table"

# what the round touched, and every other net's wiring
metal-report: $(METAL_RESULTS)/6_final.def
	$(PYTHON) eco/wires_held.py --start $(METAL_START)/$(DESIGN).def --final $(METAL_RESULTS)/6_final.def \
		--changed $(METAL_RESULTS)/metal_nets.txt

metal-count: $(METAL_RESULTS)/6_final.def $(METAL_RESULTS)/6_final.v
	$(PYTHON) eco/count_cells.py --base $(METAL_START)/$(DESIGN).def --eco $(METAL_RESULTS)/6_final.def \
		--limit-pct $(ECO_TOUCH_LIMIT_PCT) --list $(METAL_LAYOUT_ROOT)/touched.txt --nets-rerouted --spares 'spare_*'
	$(PYTHON) eco/touched_units.py --netlist $(METAL_RESULTS)/6_final.v \
		--start-netlist $(METAL_START)/$(DESIGN).v --touched $(METAL_LAYOUT_ROOT)/touched.txt
	$(PYTHON) eco/count_cells.py --base $(ECO_START)/$(DESIGN).def --eco $(METAL_RESULTS)/6_final.def \
		--limit-pct $(ECO_TOUCH_LIMIT_PCT) --list $(METAL_LAYOUT_ROOT)/touched_all.txt

# own checks on the metal database, with the patched benches
metal-checks: $(METAL_SRC_DONE) $(METAL_RESULTS)/6_final.def
	$(MAKE) --no-print-directory checks RESULTS=$(METAL_RESULTS) CHECKS_DIR=$(METAL_LAYOUT_ROOT)/checks \
		RTL_DIR=$(METAL_SRC)/rtl XPROP_BENCH="$(METAL_SRC)/tb/apb_master.sv $(METAL_SRC)/tb/xprop_tb.sv" \
		CLK_PERIOD_PS=$(ECO_PERIOD_PS) CLK_UNCERTAINTY_PERIOD_PS=$(CLK_PERIOD_PS)

signoff-metal: metal metal-synth $(METAL_SRC_DONE) $(ECO_CASES)
	signoff run signoff/dtt_sector_metal.toml $(SIGNOFF_FLAGS)
