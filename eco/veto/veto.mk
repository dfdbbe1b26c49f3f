# veto revision
# The frozen RTL, testbench and model stay as they are. Their patches are
# applied to copies under build/veto/src, from which the veto revision is
# built and verified.
VETO_DIR = build/veto
VETO_SRC = $(VETO_DIR)/src
VETO_PATCHES = $(sort $(wildcard eco/veto/*.patch))
VETO_SOURCES = $(sort $(wildcard rtl/*.sv rtl/models/*.v tb/*.sv model/*.py))
VETO_SRC_KEY = $(VETO_DIR)/src.key
VETO_SRC_DONE = $(VETO_SRC)/patched

.PHONY: veto-src veto-synth veto-sim veto-cases veto-cases-check veto-model-test veto-ci

$(VETO_SRC_KEY): FORCE
	@$(STAGE_KEY) key $@ --files $(VETO_SOURCES) $(VETO_PATCHES)

$(VETO_SRC_DONE): $(VETO_SRC_KEY)
	rm -rf $(VETO_SRC)
	mkdir -p $(VETO_SRC)
	cp -r rtl tb model $(VETO_SRC)/
	for patch in $(VETO_PATCHES); do \
		patch -d $(VETO_SRC) -p0 --forward --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

veto-src: $(VETO_SRC_DONE)

# synthesis of the patched RTL, with the base's settings
veto-synth: $(VETO_SRC_DONE)
	$(MAKE) --no-print-directory synth BUILD_DIR=$(VETO_DIR) RTL_DIR=$(VETO_SRC)/rtl

# cases of the veto runs, written by the patched model
VETO_CASE_RUNS = veto
VETO_CASE_DIRS = $(VETO_CASE_RUNS:%=tests/cases/%)

veto-cases: $(VETO_SRC_DONE)
	$(PYTHON) eco/veto/cases.py --model $(VETO_SRC)/model --out tests/cases

# The committed veto cases must be exactly what the patched model writes.
veto-cases-check: veto-cases
	git diff --exit-code --stat -- $(VETO_CASE_DIRS)
	@untracked=$$(git ls-files --others --exclude-standard -- $(VETO_CASE_DIRS)); \
	if [ -n "$$untracked" ]; then echo "veto cases not committed: $$untracked"; exit 1; fi

# model tests of the patched model
veto-model-test: $(VETO_SRC_DONE)
	$(PYTHON) -m pytest -q -p no:cacheprovider $(VETO_SRC)/model

# testbench of the veto revision on the patched RTL, outside sign-off
# Its runs are the ECO revision's, with the 34-clock workload, and the veto
# runs. A run is named by its folder below tests/cases.
VETO_SIM_DIR = $(VETO_DIR)/sim
VETO_BENCH_RUNS = ../../build/eco/cases/workload34 frame34 counts hist framing commit reset_clk reset_apb \
	reset_both reset_order reset_bound reset_commit vertex bounds random $(VETO_CASE_RUNS)
VETO_RTL_FILES = $(VETO_SRC)/rtl/dtt_pkg.sv $(filter-out %/dtt_pkg.sv,$(sort $(wildcard $(VETO_SRC)/rtl/*.sv)))

veto-sim: $(VETO_SRC_DONE) $(ECO_CASES)
	mkdir -p $(VETO_SIM_DIR)
	$(MAKE) --no-print-directory veto-sim-build
	@failed=""; \
	for run in $(VETO_BENCH_RUNS); do \
		log=$(VETO_SIM_DIR)/$$(basename $$run).log; \
		$(VETO_SIM_DIR)/obj/sim +test=$$run > $$log 2>&1; \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
		echo "$$(basename $$run): $${verdict:-no verdict} $$(grep FIGURE $$log | tr '\n' ' ')"; \
		[ "$$verdict" = "BENCH PASS" ] || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL veto-sim:$$failed"; exit 1; fi

# The file list is read after the patches are applied.
veto-sim-build:
	verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module dtt_sector_tb -Mdir $(VETO_SIM_DIR)/obj -o sim \
		$(VETO_RTL_FILES) $(VETO_SRC)/rtl/models/*.v $(ICG_MODEL) $(VETO_SRC)/tb/apb_master.sv $(VETO_SRC)/tb/dtt_sector_tb.sv \
		> $(VETO_SIM_DIR)/build.log 2>&1 || (tail -20 $(VETO_SIM_DIR)/build.log; exit 1)

# start, as frozen
# The round starts from this copy of the ECO revision's final database, made
# before the round and never written by it.
VETO_START = $(VETO_DIR)/start
VETO_START_FILES = $(foreach ext,odb def v sdc,$(VETO_START)/$(DESIGN).$(ext))

$(VETO_START)/$(DESIGN).%: $(ECO_RESULTS)/6_final.%
	mkdir -p $(@D)
	cp $< $@

# The final report writes no constraints of its own.
$(VETO_START)/$(DESIGN).sdc: $(ECO_RESULTS)/6_1_fill.sdc
	mkdir -p $(@D)
	cp $< $@

veto-start: $(VETO_START_FILES)

# cells of the patch
# The new registers and the changed endpoints of the veto revision. The cones
# in front of them are taken from the synthesis of the patched RTL.
VETO_SYNTH_NETLIST = $(VETO_DIR)/synth/$(DESIGN).v
VETO_PATCH = $(VETO_DIR)/round/patch.tcl
VETO_REGISTERS = u_apb.working[257]$$_DFFE_PP_ u_apb.committed[257]$$_DFFE_PP_ u_cfg.cfg0[257]$$_DFFE_PP_ \
	u_cfg.cfg1[257]$$_DFFE_PP_
VETO_ENDPOINTS = $(foreach bit,8 9 10 11 12 13 14 15 34,u_decision.second_word[$(bit)]$$_DFF_P_/D) \
	apb_prdata[0] apb_prdata[1] apb_prdata[8]

$(VETO_PATCH): veto-synth FORCE
	mkdir -p $(@D)
	$(PYTHON) eco/veto/patch_cells.py --netlist $(VETO_SYNTH_NETLIST) --macros $(MACROS) \
		--lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		--registers $(foreach name,$(VETO_REGISTERS),'$(name)') --endpoints $(foreach name,$(VETO_ENDPOINTS),'$(name)') \
		--out $@.tmp
	cmp -s $@.tmp $@ && rm $@.tmp || mv $@.tmp $@

# round
VETO_THREADS ?= 4
VETO_LAYOUT_DIR = $(abspath $(VETO_DIR))/layout
VETO_RESULTS = $(VETO_LAYOUT_DIR)/results/asap7/$(DESIGN)/veto
VETO_KEYS = $(VETO_DIR)/keys
VETO_LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(LAYOUT_COPY)/flow/config.mk WORK_HOME=$(VETO_LAYOUT_DIR) FLOW_VARIANT=veto \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(VETO_THREADS) DONT_USE_CELLS="$(DONT_USE)" \
	ASAP7_USE_VT="$(VT_LIST)" FLOW_SDC=$(LAYOUT_COPY)/$(FUNC_SDC) PROJECT_DIR=$(CURDIR) \
	CLK_PERIOD_PS=$(ECO_PERIOD_PS) CLK_UNCERTAINTY_PERIOD_PS=$(CLK_PERIOD_PS)
VETO_SETTINGS = "$(ECO_PERIOD_PS) $(VETO_THREADS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN)" "$(VT_LIST)" "$(DONT_USE)"

$(VETO_KEYS)/round.key: layout-copy $(VETO_PATCH) $(VETO_START_FILES) FORCE
	@$(STAGE_KEY) key $@ --clear '$(VETO_RESULTS)/veto.*' '$(VETO_RESULTS)/veto_*' '$(VETO_RESULTS)/6_*' \
		--files $(VETO_START_FILES) $(VETO_PATCH) eco/veto/round.tcl $(FLOORPLAN_FILES) $(PLACE_FILES) \
		$(CTS_FILES) $(FINISH_FILES) --values $(VETO_SETTINGS)

$(VETO_RESULTS)/veto.odb: $(VETO_KEYS)/round.key
	$(VETO_LAYOUT) run RUN_SCRIPT=$(CURDIR)/eco/veto/round.tcl RUN_LOG_NAME_STEM=veto ECO_ROUND=veto \
		ECO_INPUT=$(abspath $(VETO_START))/$(DESIGN).odb ECO_OUTPUT=$@ VETO_PATCH=$(abspath $(VETO_PATCH)) \
		ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)

# final database, report and GDS, as in the timing rounds
$(VETO_RESULTS)/6_1_fill.odb: $(VETO_RESULTS)/veto.odb
	cp $< $@
	cp $(<:.odb=.sdc) $(@:.odb=.sdc)

$(foreach ext,odb def v spef,$(VETO_RESULTS)/6_final.$(ext)) &: $(VETO_RESULTS)/6_1_fill.odb
	$(VETO_LAYOUT) do-6_report

$(VETO_RESULTS)/6_final.gds: $(VETO_RESULTS)/6_final.def
	$(VETO_LAYOUT) do-gds

.PHONY: veto veto-start
veto: veto-start $(VETO_RESULTS)/6_final.gds

# touched cells, of this round against the ECO revision and of both rounds
# against the base
.PHONY: veto-count veto-checks signoff-veto

veto-count: $(VETO_START)/$(DESIGN).def $(VETO_RESULTS)/6_final.def $(ECO_START)/$(DESIGN).def
	$(PYTHON) eco/count_cells.py --base $(VETO_START)/$(DESIGN).def --eco $(VETO_RESULTS)/6_final.def \
		--limit-pct $(ECO_TOUCH_LIMIT_PCT) --list $(VETO_DIR)/touched.txt --nets-rerouted
	$(PYTHON) eco/touched_units.py --netlist $(VETO_RESULTS)/6_final.v \
		--start-netlist $(VETO_START)/$(DESIGN).v --touched $(VETO_DIR)/touched.txt
	$(PYTHON) eco/count_cells.py --base $(ECO_START)/$(DESIGN).def --eco $(VETO_RESULTS)/6_final.def \
		--limit-pct $(ECO_TOUCH_LIMIT_PCT) --list $(VETO_DIR)/touched_all.txt

# own checks on the veto database, with the patched benches
veto-checks: $(VETO_SRC_DONE) $(VETO_RESULTS)/6_final.def
	$(MAKE) --no-print-directory checks RESULTS=$(VETO_RESULTS) CHECKS_DIR=$(VETO_DIR)/checks \
		RTL_DIR=$(VETO_SRC)/rtl XPROP_BENCH="$(VETO_SRC)/tb/apb_master.sv $(VETO_SRC)/tb/xprop_tb.sv" \
		CLK_PERIOD_PS=$(ECO_PERIOD_PS) CLK_UNCERTAINTY_PERIOD_PS=$(CLK_PERIOD_PS)

# The veto revision's sign-off runs its testbench on the patched copy and on
# the ECO revision's 34-clock cases.
signoff-veto: veto $(VETO_SRC_DONE) $(ECO_CASES)
	signoff run signoff/dtt_sector_veto.toml $(SIGNOFF_FLAGS)

# the veto revision's part of continuous integration, RTL level only
veto-ci: veto-model-test veto-cases-check veto-sim
