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

.PHONY: all synth floorplan place cts route final check-floorplan clean-layout \
	report-timing report-clocks

all: final

# synthesis
# Synthesis times clk SYNTH_ALLOWANCE_PS short of the layout's period. It maps
# plain flip-flops, and the scan flip-flops that replace them after the
# floorplan need 12 to 17 ps more setup at SS and drive the chain besides. The
# rest of the allowance is kept for the clock tree and for the ECO revision.
SYNTH_ALLOWANCE_PS ?= 36
SYNTH_DIR = $(BUILD_DIR)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN).v

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(FUNC_SDC) $(TOOLS_DIR)/synth.tcl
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
# The layout flow takes the synthesized netlist as its first stage, and each
# stage's database is kept, so a run restarts at the stage whose inputs changed.
LAYOUT_DIR = $(abspath $(BUILD_DIR))/layout
RESULTS = $(LAYOUT_DIR)/results/asap7/$(DESIGN)/base
LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(LAYOUT_DIR) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" \
	ASAP7_USE_VT="$(VT_LIST)" SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
	FLOW_SDC=$(CURDIR)/$(FUNC_SDC) PROJECT_DIR=$(CURDIR)

$(RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST) $(FUNC_SDC)
	mkdir -p $(RESULTS)
	echo $(CLK_PERIOD_PS) > $(RESULTS)/clock_period.txt
	touch $(RESULTS)/1_1_yosys_canonicalize.rtlil
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	cp $(SYNTH_NETLIST) $@

# The outline is fixed in the floorplan script. Macros and pins are found in
# the netlist.
CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)
FLOORPLAN_TCL = $(LAYOUT_DIR)/floorplan/pins.tcl

$(FLOORPLAN_TCL): $(SYNTH_NETLIST) flow/floorplan.py
	$(PYTHON) flow/floorplan.py --netlist $(SYNTH_NETLIST) --lef $(CELL_LEFS) --out $(dir $@)

# Registers that the scan chains may end on, so that every scan output is known
# in operation after a reset. Cell functions are the same in every threshold
# flavour, so the LVT Liberty serves for all.
RESET_REGISTERS = $(LAYOUT_DIR)/floorplan/reset_registers.txt
FUNCTION_LIBS = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_nldm_*.lib*))

$(RESET_REGISTERS): $(SYNTH_NETLIST) flow/reset_registers.py
	mkdir -p $(dir $@)
	$(PYTHON) flow/reset_registers.py --netlist $(SYNTH_NETLIST) --lib $(FUNCTION_LIBS) > $@.tmp
	mv $@.tmp $@

LAYOUT_INPUTS = $(RESULTS)/1_2_yosys.v $(FLOORPLAN_TCL) $(RESET_REGISTERS)

floorplan: $(LAYOUT_INPUTS)
	$(LAYOUT) floorplan

place: $(LAYOUT_INPUTS)
	$(LAYOUT) place

cts: $(LAYOUT_INPUTS)
	$(LAYOUT) cts

route: $(LAYOUT_INPUTS)
	$(LAYOUT) route

final: $(LAYOUT_INPUTS)
	$(LAYOUT) finish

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
include scripts/views.mk
