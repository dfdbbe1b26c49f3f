include $(TOOLS_DIR)/poppy.mk

CHECKS_DIR = build/checks
CHECK_THREADS ?= 4
SIM_THREADS = $(CHECK_THREADS)
FINAL_NETLIST = $(RESULTS)/6_final.v
CELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))
MACRO_MODELS = $(MACROS:%=$(RTL_DIR)/models/%.v)
CHECKS = check-insertion check-vt check-scan check-xprop check-reset-cones

# the specification's limits
INSERTION_LIMIT_PS = 380
SLVT_LIMIT_PCT = 35

# A run's verdict is its PASS line with exit status 0. A run that stops
# without a verdict gets a FAIL line here, so it never passes unseen.
verdict = grep -E '^(chain|unknown|PASS|FAIL)' $(1); \
	if [ $$status -ne 0 ] || ! grep -q '^PASS' $(1); then \
		grep -q '^FAIL' $(1) || { tail -5 $(1); echo "FAIL $(2): no verdict, see $(1)"; }; exit 1; \
	fi

.PHONY: checks $(CHECKS) check-xprop-rtl check-xprop-netlist

checks:
	@failed=""; \
	for check in $(CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "FAIL checks:$$failed"; exit 1; fi; \
	echo "PASS checks: $(CHECKS)"

# clock insertion, every corner and mode
check-insertion:
	@mkdir -p $(CHECKS_DIR)/insertion
	@failed=0; \
	for mode in func shift; do \
		for corner in slow typical fast; do \
			log=$(CHECKS_DIR)/insertion/$${corner}_$$mode.log; \
			RESULTS_DIR=$(RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) CHECK_CORNER=$$corner CHECK_MODE=$$mode \
			CHECK_SDC=constraints/$$mode.sdc INSERTION_LIMIT_PS=$(INSERTION_LIMIT_PS) \
			$(PNR_EXE) -exit -no_splash -threads $(CHECK_THREADS) scripts/check_clock_insertion.tcl > $$log 2>&1; \
			status=$$?; \
			grep -E '^(clock|clk|pclk|PASS|FAIL)' $$log; \
			if [ $$status -ne 0 ] || ! grep -q '^PASS' $$log; then \
				failed=$$((failed + 1)); \
				grep -q '^FAIL' $$log || { tail -5 $$log; echo "FAIL clock insertion $$corner/$$mode: no verdict, see $$log"; }; \
			fi; \
		done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL clock insertion: $$failed of 6 corner and mode runs"; exit 1; fi; \
	echo "PASS clock insertion: 6 corner and mode runs, limit $(INSERTION_LIMIT_PS) ps at the slow corner"

# Registers that a reset keeps must not depend on its view that asserts with
# the pin. The allowed groups are read only behind valid bits that rst_n clears.
check-reset-cones:
	@$(PYTHON) scripts/check_reset_cones.py --netlist $(FINAL_NETLIST) --lib $(FUNCTION_LIBS) \
		--allow scripts/reset_cones_allowed.txt

# threshold voltage mix
check-vt:
	@$(PYTHON) scripts/check_vt_share.py --netlist $(FINAL_NETLIST) --macros $(MACROS) --limit-pct $(SLVT_LIMIT_PCT)

# scan shift through every chain of the final netlist
check-scan:
	@mkdir -p $(CHECKS_DIR)/scan
	@$(PYTHON) scripts/cell_models.py --netlist $(FINAL_NETLIST) --models $(CELL_MODELS) \
		--macro-models $(MACRO_MODELS) --out $(CHECKS_DIR)/scan/cells.v
	@$(PYTHON) scripts/scan_chains.py --netlist $(FINAL_NETLIST) --models $(CELL_MODELS) \
		--macro-models $(MACRO_MODELS) --out $(CHECKS_DIR)/scan/chains.txt
	@$(call simulate,scan_shift_tb,$(CELL_MODELS) $(CHECKS_DIR)/scan/cells.v $(MACRO_MODELS) \
		$(RTL_DIR)/dtt_pkg.sv $(FINAL_NETLIST) tb/scan_shift_tb.sv,+chains=$(CHECKS_DIR)/scan/chains.txt) \
		> $(CHECKS_DIR)/scan/sim.log 2>&1; \
	status=$$?; $(call verdict,$(CHECKS_DIR)/scan/sim.log,scan shift)

# control outputs known after reset, on the RTL and on the final netlist
XPROP_BENCH = tb/apb_master.sv tb/xprop_tb.sv

check-xprop: check-xprop-rtl check-xprop-netlist

check-xprop-rtl:
	@mkdir -p $(CHECKS_DIR)/xprop
	@$(call simulate,xprop_tb,$(CELL_MODELS) $(RTL_FILES) $(MACRO_MODELS) $(XPROP_BENCH),+seed=1 +view=RTL) \
		> $(CHECKS_DIR)/xprop/rtl.log 2>&1; \
	status=$$?; $(call verdict,$(CHECKS_DIR)/xprop/rtl.log,four-state outputs (RTL))

check-xprop-netlist:
	@mkdir -p $(CHECKS_DIR)/xprop
	@$(PYTHON) scripts/cell_models.py --netlist $(FINAL_NETLIST) --models $(CELL_MODELS) \
		--macro-models $(MACRO_MODELS) --out $(CHECKS_DIR)/xprop/cells.v
	@$(call simulate,xprop_tb,$(CELL_MODELS) $(CHECKS_DIR)/xprop/cells.v $(MACRO_MODELS) \
		$(RTL_DIR)/dtt_pkg.sv $(FINAL_NETLIST) $(XPROP_BENCH),+seed=1 +view=netlist) \
		> $(CHECKS_DIR)/xprop/netlist.log 2>&1; \
	status=$$?; $(call verdict,$(CHECKS_DIR)/xprop/netlist.log,four-state outputs (netlist))

# layout picture
PICTURE = doc/layout.png

.PHONY: picture

picture: $(RESULTS)/6_final.def scripts/layout_picture.py
	$(PYTHON) scripts/layout_picture.py --def $< --macros $(MACROS) \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) \
		--out $(PICTURE) > $(BUILD_DIR)/picture.log 2>&1 || (tail -5 $(BUILD_DIR)/picture.log; exit 1)
