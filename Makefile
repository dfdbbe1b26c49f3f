DESIGN = dtt_sector
THREADS ?= 8
BUILD_DIR ?= build/$(DESIGN)
RTL_DIR ?= rtl
TOOLS_DIR = tools
PYTHON ?= python3

include $(TOOLS_DIR)/tools.mk

# settings
RTL_FILES = $(RTL_DIR)/dtt_pkg.sv $(filter-out $(RTL_DIR)/dtt_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
FUNC_SDC = constraints/func.sdc
SHIFT_SDC = constraints/shift.sdc
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
MACROS = fakeregfile_32x46 fakeregfile_64x64
VT_LIST = LVT RVT SLVT

# The constraints read the clk period from here; the ECO revision sets 734.
export CLK_PERIOD_PS ?= 756

# Flops and latches without a scan twin are barred, beside the platform's own list.
DONT_USE = DFFHQx4_* DFFLQx4_* DHLx*_* DLLx*_* *x1p*_ASAP7* *xp*_ASAP7*

.PHONY: all synth floorplan place cts route final layout-copy layout-keys check-floorplan clean-layout \
	report-timing report-clocks

all: final

# content keys
# Each stage depends on a key file, a digest of its inputs' content and of
# its settings, which is rewritten only when that digest changes. A stage is
# therefore redone exactly when an input changes, and a checkout over a kept
# build folder redoes nothing.
STAGE_KEY = $(PYTHON) scripts/stage_key.py
FORCE:

# synthesis
# Synthesis times clk SYNTH_ALLOWANCE_PS short of the layout's period. It maps
# plain flip-flops, and the scan flip-flops that replace them after the
# floorplan need 12 to 17 ps more setup at SS and drive the chain besides. The
# rest of the allowance is kept for the clock tree and for the ECO revision.
SYNTH_ALLOWANCE_PS ?= 36
SYNTH_DIR = $(BUILD_DIR)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN).v
SYNTH_KEY = $(SYNTH_DIR)/inputs.key
RTL_KEY = $(BUILD_DIR)/rtl.key

synth: $(SYNTH_NETLIST)

$(RTL_KEY): FORCE
	@$(STAGE_KEY) key $@ --files $(RTL_FILES)

$(SYNTH_KEY): FORCE
	@$(STAGE_KEY) key $@ --files $(RTL_FILES) $(FUNC_SDC) $(TOOLS_DIR)/synth.tcl flow/unit_cells.py \
		--values "$(CLK_PERIOD_PS) $(SYNTH_ALLOWANCE_PS) $(SYNTH_EFFORT) $(THREADS)" "$(VT_LIST)" "$(DONT_USE)" "$(MACROS)"

$(SYNTH_NETLIST): $(SYNTH_KEY)
	mkdir -p $(SYNTH_DIR)
	CLK_PERIOD_PS=$$(($(CLK_PERIOD_PS) - $(SYNTH_ALLOWANCE_PS))) \
	DESIGN_NAME=$(DESIGN) SYNTH_DIR=$(SYNTH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_SDC=$(FUNC_SDC) SDC_FREE_SCAN_ENABLE=1 \
	SYNTH_VT_LIST="$(VT_LIST)" SYNTH_MACROS="$(MACROS)" SYNTH_DONT_USE="$(DONT_USE)" \
	TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	SYNTH_LEFS="$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)" \
	RTL_FILES="$(RTL_FILES)" \
	$(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	$(PYTHON) flow/unit_cells.py $(SYNTH_NETLIST) > $(SYNTH_DIR)/reports/unit_cells.txt
	tail -12 $(SYNTH_DIR)/reports/results.txt

# layout
# The layout flow compares file dates, so it reads a copy of flow/ and
# constraints/ in which a file is rewritten only when its content changes.
# Each stage has a key over its own scripts and the stage before it, and a
# changed key clears that stage's databases and those after it, so the flow
# restarts at the stage whose inputs changed.
LAYOUT_DIR = $(abspath $(BUILD_DIR))/layout
RESULTS = $(LAYOUT_DIR)/results/asap7/$(DESIGN)/base
LAYOUT_COPY = $(LAYOUT_DIR)/inputs
LAYOUT_KEYS = $(LAYOUT_DIR)/keys
LAYOUT_SETTINGS = "$(CLK_PERIOD_PS) $(THREADS)" "$(VT_LIST)" "$(DONT_USE)"
FLOW_CONFIG ?= flow/config.mk
LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(LAYOUT_COPY)/$(FLOW_CONFIG) WORK_HOME=$(LAYOUT_DIR) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" \
	ASAP7_USE_VT="$(VT_LIST)" SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
	FLOW_SDC=$(LAYOUT_COPY)/$(FUNC_SDC) PROJECT_DIR=$(CURDIR)

layout-copy: FORCE
	@$(STAGE_KEY) sync flow $(LAYOUT_COPY)/flow
	@$(STAGE_KEY) sync constraints $(LAYOUT_COPY)/constraints

$(RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST) $(LAYOUT_KEYS)/netlist.key | layout-copy
	mkdir -p $(RESULTS)
	echo $(CLK_PERIOD_PS) > $(RESULTS)/clock_period.txt
	touch $(RESULTS)/1_1_yosys_canonicalize.rtlil
	cp $(LAYOUT_COPY)/$(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	cp $(SYNTH_NETLIST) $@

# The outline is fixed in the floorplan script. Macros and pins are found in
# the netlist.
CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)
FLOORPLAN_TCL = $(LAYOUT_DIR)/floorplan/pins.tcl
OUTLINE_OUTPUTS = $(foreach file,outline.mk macros.tcl pins.tcl,$(LAYOUT_DIR)/floorplan/$(file))

# The compact revision gives its own outline and store arrangement here.
FLOORPLAN_ARGS ?=

$(FLOORPLAN_TCL): $(LAYOUT_KEYS)/outline.key
	$(PYTHON) flow/floorplan.py --netlist $(SYNTH_NETLIST) --lef $(CELL_LEFS) --out $(dir $@) $(FLOORPLAN_ARGS)

# Registers that the scan chains may end on, so that every scan output is known
# in operation after a reset. Cell functions are the same in every threshold
# flavour, so the LVT Liberty serves for all.
RESET_REGISTERS = $(LAYOUT_DIR)/floorplan/reset_registers.txt
FUNCTION_LIBS = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_nldm_*.lib*))

$(RESET_REGISTERS): $(LAYOUT_KEYS)/outline.key
	mkdir -p $(dir $@)
	$(PYTHON) flow/reset_registers.py --netlist $(SYNTH_NETLIST) --lib $(FUNCTION_LIBS) > $@.tmp
	mv $@.tmp $@

# stage keys
# Scripts of each stage, as flow/config.mk names them. A change of
# config.mk or of the constraints redoes every stage.
OUTLINE_FILES = flow/floorplan.py flow/reset_registers.py
FLOORPLAN_FILES = flow/config.mk $(FUNC_SDC) flow/parasitics.tcl flow/scan_swap.tcl flow/tapcell.tcl flow/pdn.tcl \
	flow/pdn_core.tcl
PLACE_FILES = flow/scan_stitch.tcl flow/place_post.tcl
CTS_FILES = flow/cts_pre.tcl flow/cts_post.tcl
ROUTE_FILES =
FINISH_FILES = flow/final_pre_report.tcl
stage_results = $(foreach stage,$(1),'$(RESULTS)/$(stage)_*')

$(LAYOUT_KEYS)/netlist.key: FORCE
	@$(STAGE_KEY) key $@ --files $(SYNTH_NETLIST) $(FUNC_SDC) --values $(LAYOUT_SETTINGS)

$(LAYOUT_KEYS)/outline.key: FORCE
	@$(STAGE_KEY) key $@ --files $(SYNTH_NETLIST) $(OUTLINE_FILES) $(if $(FLOORPLAN_ARGS),--values "$(FLOORPLAN_ARGS)")

layout-keys: layout-copy $(RESULTS)/1_2_yosys.v $(FLOORPLAN_TCL) $(RESET_REGISTERS)
	@$(STAGE_KEY) key $(LAYOUT_KEYS)/floorplan.key --clear $(call stage_results,2 3 4 5 6) \
		--files $(LAYOUT_KEYS)/netlist.key $(OUTLINE_OUTPUTS) $(FLOORPLAN_FILES)
	@$(STAGE_KEY) key $(LAYOUT_KEYS)/place.key --clear $(call stage_results,3 4 5 6) \
		--files $(LAYOUT_KEYS)/floorplan.key $(RESET_REGISTERS) $(PLACE_FILES)
	@$(STAGE_KEY) key $(LAYOUT_KEYS)/cts.key --clear $(call stage_results,4 5 6) \
		--files $(LAYOUT_KEYS)/place.key $(CTS_FILES)
	@$(STAGE_KEY) key $(LAYOUT_KEYS)/route.key --clear $(call stage_results,5 6) \
		--files $(LAYOUT_KEYS)/cts.key $(ROUTE_FILES)
	@$(STAGE_KEY) key $(LAYOUT_KEYS)/finish.key --clear $(call stage_results,6) \
		--files $(LAYOUT_KEYS)/route.key $(FINISH_FILES)

floorplan place cts route: layout-keys
	$(LAYOUT) $@

# The flow merges the GDS again at every call through a phony check of its
# own, which -o skips.
FINAL_FILES = $(foreach ext,odb def v gds sdc spef,$(RESULTS)/6_final.$(ext))

$(FINAL_FILES) &: layout-keys
	$(LAYOUT) -o check-klayout finish

final: $(FINAL_FILES)

clean-layout:
	rm -rf $(LAYOUT_DIR)

# reports
# Worst setup paths of a saved stage at SS, and clock latency and skew of the
# routed block at each corner.
REPORT_STAGE ?= 3_place
REPORTS_DIR = $(abspath $(BUILD_DIR))/reports

report-timing:
	mkdir -p $(REPORTS_DIR)
	RESULTS_DIR=$(RESULTS) REPORT_STAGE=$(REPORT_STAGE) PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_DIR=$(CURDIR) \
		$(PNR_EXE) -exit -threads $(THREADS) flow/timing_report.tcl > $(REPORTS_DIR)/timing_$(REPORT_STAGE).txt
	grep -v '^\[\|^read \|^generated-by' $(REPORTS_DIR)/timing_$(REPORT_STAGE).txt | head -40

report-clocks:
	mkdir -p $(REPORTS_DIR)
	for corner in slow fast; do \
		RESULTS_DIR=$(RESULTS) REPORT_CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SDC=$(CURDIR)/$(FUNC_SDC) \
		$(PNR_EXE) -exit -threads $(THREADS) flow/clock_report.tcl > $(REPORTS_DIR)/clocks_$$corner.txt || exit 1; \
	done

# checks
# The outline is sized for the routed block, so the floorplan and scan targets
# are held on the final layout.
check-floorplan: final
	$(PYTHON) flow/check_floorplan.py --def $(RESULTS)/6_final.def --lef $(CELL_LEFS) \
		--config flow/config.mk --reset-registers $(RESET_REGISTERS)

include scripts/checks.mk
include $(TOOLS_DIR)/equiv.mk
include scripts/verify.mk
include eco/eco.mk
include eco/veto/veto.mk
include eco/spare/spare.mk
include eco/metal/metal.mk
include $(TOOLS_DIR)/veto_equiv.mk
include eco/metal/round.mk
include $(TOOLS_DIR)/metal_equiv.mk
include scripts/views.mk
-include eco/lp/lp.mk
include eco/lp/kitmodel/kitmodel.mk
include eco/lp/measure/measure.mk
include eco/lp/release.mk
include eco/lp/verify.mk
include $(TOOLS_DIR)/lp_equiv.mk
include eco/fast/src.mk
include eco/fast/verify.mk
include eco/fast/fast.mk
include eco/fast/release.mk
include eco/fast/lockstep.mk
include $(TOOLS_DIR)/fast_equiv.mk
include eco/compact/compact.mk
