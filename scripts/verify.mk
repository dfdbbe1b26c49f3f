SIGNOFF_CONFIG = signoff/dtt_sector.toml
comma = ,
SIGNOFF_OUT = build/signoff
SIM_DIR = $(BUILD_DIR)/sim
BENCH_RUNS = workload frame34 counts hist framing commit reset_clk reset_apb reset_both reset_order reset_bound \
	reset_commit vertex bounds random
BENCH_FILES = tb/apb_master.sv tb/dtt_sector_tb.sv
ICG_MODEL = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: power-split model-test cases cases-check sim signoff-function signoff-early signoff-layout signoff-full signoff-eco ci signoff

# reference model and cases
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/gen_cases.py

# The committed cases must be exactly what the generator writes.
cases-check: cases
	git diff --exit-code --stat -- tests/cases

# bench on the RTL, outside sign-off, for quick turns
sim:
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module dtt_sector_tb -Mdir $(SIM_DIR)/obj -o sim \
		$(RTL_FILES) $(RTL_DIR)/models/*.v $(ICG_MODEL) $(BENCH_FILES) > $(SIM_DIR)/build.log 2>&1
	@failed=""; \
	for run in $(BENCH_RUNS); do \
		$(SIM_DIR)/obj/sim +test=$$run > $(SIM_DIR)/$$run.log 2>&1; \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/$$run.log | tail -1); \
		echo "$$run: $${verdict:-no verdict} $$(grep FIGURE $(SIM_DIR)/$$run.log | tr '\n' ' ')"; \
		[ "$$verdict" = "BENCH PASS" ] || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL sim:$$failed"; exit 1; fi

# sign-off command, by group
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def --out $(SIGNOFF_OUT)/early

# The routed layout is held to its constraints, macros, supplies, wiring and
# slack; whatever fails must be listed in signoff/pending.
signoff-layout: final
	signoff run $(SIGNOFF_CONFIG) --only constrained,exceptions,sdc,macros,grid,routing,slack --out $(SIGNOFF_OUT)/layout

# The same items in three runs, each with one of the constraint audits, for
# CI to run side by side.
SIGNOFF_LAYOUT_GROUPS = constrained,macros,grid exceptions,routing sdc,slack

.PHONY: $(addprefix signoff-layout-,$(subst $(comma),-,$(SIGNOFF_LAYOUT_GROUPS)))

$(addprefix signoff-layout-,$(subst $(comma),-,$(SIGNOFF_LAYOUT_GROUPS))): final
	signoff run $(SIGNOFF_CONFIG) --only $(subst -,$(comma),$(patsubst signoff-layout-%,%,$@)) \
		--out $(SIGNOFF_OUT)/layout-$(patsubst signoff-layout-%,%,$@)

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from a whole run.
SIGNOFF_FLAGS ?=

signoff-full: final
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)

signoff-eco: eco
	signoff run signoff/dtt_sector_eco.toml $(SIGNOFF_FLAGS)

# power of each revision by group and kind, from its sign-off's power check
POWER_FOLDERS = $(foreach name,dtt_sector dtt_sector_eco dtt_sector_veto dtt_sector_spare dtt_sector_metal dtt_sector_lp \
	dtt_sector_fast dtt_sector_compact,\
	build/signoff/$(name)/power)

power-split:
	$(PYTHON) scripts/power_split.py --macros $(subst $(eval) ,$(comma),$(MACROS)) $(POWER_FOLDERS)

# continuous integration
# The case checks run first and alone, because their generators rewrite
# tests/cases in place while the benches read it. The base's synthesis and
# layout then run as one chain, beside sign-off's function group and the
# RTL parts. Two makes must never reach the same layout stage, so the early
# gate runs beside the rest of the layout with place marked done, and the
# checks of the routed block with layout-keys marked done. THREADS is part
# of the stage keys, so it is pinned.
CI_DIR = build/ci
CI_THREADS = 8

# $(call ci_together,TARGETS,OPTIONS) runs a make for each target at once and
# prints their output from build/ci when all have ended. It fails if any of
# them failed.
define ci_together
	+@mkdir -p $(CI_DIR); \
	pids=""; \
	for part in $(1); do \
		echo "== $$part started $$(date -u +%H:%M:%S)"; \
		{ $(MAKE) --no-print-directory THREADS=$(CI_THREADS) $(2) $$part; status=$$?; \
			echo "== $$part ended $$(date -u +%H:%M:%S), exit $$status"; exit $$status; } \
			> $(CI_DIR)/$$part.log 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	failed=""; \
	set -- $(1); \
	for pid in $$pids; do \
		wait $$pid || failed="$$failed $$1"; \
		cat $(CI_DIR)/$$1.log; \
		shift; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL ci:$$failed"; exit 1; fi
endef

.PHONY: ci-layout ci-routed ci-revisions

ci:
	$(MAKE) --no-print-directory cases-check veto-cases-check
	$(call ci_together,ci-layout signoff-function ci-revisions,)
	@echo "PASS ci"

ci-layout:
	$(MAKE) --no-print-directory place
	$(call ci_together,signoff-early ci-routed,-o place)

ci-routed:
	$(MAKE) --no-print-directory final
	$(call ci_together,check-floorplan $(addprefix signoff-layout-,$(subst $(comma),-,$(SIGNOFF_LAYOUT_GROUPS))) equiv,-o layout-keys)

# The veto cases were checked before the others started.
ci-revisions:
	$(MAKE) --no-print-directory -o veto-cases-check model-test sim veto-ci metal-ci lp-ci fast-ci

# full sign-off from a clean checkout
# Every revision is built and signed off, with the hand-off views. The
# patched sources, the cases and every database are made first, the released
# chain (base to metal) beside the lp, fast and compact steppings. Two groups
# then run side by side, each with four sign-offs and then its share of the
# other parts, and the power split comes last. Two sign-offs at once must
# stay under the machine's memory: at the default core count two of them
# took all 47 GB and one was stopped, and at SIGNOFF_JOBS cores each they
# took 37 GB. The target fails at the end if any part failed.
SIGNOFF_JOBS = 6
# The spare stages of both groups read the base's copy of the flow, so it is
# made here too.
SIGNOFF_SOURCES = $(VETO_SRC_DONE) $(METAL_SRC_DONE) $(LP_SRC_DONE) $(FAST_SRC_DONE) $(FAST34_SRC_DONE) \
	$(ECO_CASES) $(FAST_WORKLOAD) layout-copy
SIGNOFF_RELEASED_BUILDS = final eco veto spare metal
SIGNOFF_STEPPING_BUILDS = lp-spare fast-spare compact-spare
SIGNOFF_FIRST = signoff-full signoff-eco signoff-veto signoff-spare \
	check-floorplan checks eco-count eco-equiv eco-checks views views-check eco-views eco-views-check \
	veto-count veto-equiv veto-equiv-off veto-checks veto-views veto-views-check \
	spare-report spare-floorplan spare-equiv spare-equiv-netlist spare-checks spare-views spare-views-check \
	metal-report metal-count metal-used-check metal-equiv metal-equiv-off metal-mutants metal-checks \
	metal-views metal-views-check kitmodel-sim sim
SIGNOFF_SECOND = signoff-metal signoff-lp signoff-fast signoff-compact \
	lp-spare-report lp-floorplan-check lp-equiv lp-equiv-metal lp-equiv-wrappers lp-final-checks \
	lp-lockstep lp-gate-check lp-mutants lp-views lp-views-check lp-power-cells \
	fast-spare-report fast-floorplan-check fast-equiv fast-equiv-lp fast-final-checks \
	fast-gate-check fast-mutants fast34-lp-checks fast-views fast-views-check fast-power-cells \
	compact-spare-report compact-floorplan-check compact-equiv compact-final-checks \
	compact-views compact-views-check compact-power-cells
SIGNOFF_PARTS = $(SIGNOFF_FIRST) $(SIGNOFF_SECOND) power-split
SIGNOFF_GROUP_DIR = build/signoff/groups

.PHONY: signoff-group

# $(MAKE) signoff-group GROUP_PARTS=... GROUP_FAILED=FILE runs the parts in
# turn and writes those that failed to FILE.
signoff-group:
	@failed=""; \
	for part in $(GROUP_PARTS); do \
		echo "== $$part $$(date -u +%H:%M:%S)"; \
		$(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	echo "$$failed" > $(GROUP_FAILED); \
	[ -z "$$failed" ]

# $(call signoff_together,NAME,PARTS,NAME,PARTS,FLAGS) runs two groups side by
# side, and prints their logs when both have ended.
define signoff_together
	$(MAKE) --no-print-directory signoff-group GROUP_PARTS="$(2)" $(5) \
		GROUP_FAILED=$(SIGNOFF_GROUP_DIR)/$(1).failed > $(SIGNOFF_GROUP_DIR)/$(1).log 2>&1 & first=$$!; \
	$(MAKE) --no-print-directory signoff-group GROUP_PARTS="$(4)" $(5) \
		GROUP_FAILED=$(SIGNOFF_GROUP_DIR)/$(3).failed > $(SIGNOFF_GROUP_DIR)/$(3).log 2>&1 & second=$$!; \
	wait $$first; wait $$second; \
	cat $(SIGNOFF_GROUP_DIR)/$(1).log $(SIGNOFF_GROUP_DIR)/$(3).log; \
	for group in $(1) $(3); do \
		[ -f $(SIGNOFF_GROUP_DIR)/$$group.failed ] || echo " $$group" > $(SIGNOFF_GROUP_DIR)/$$group.failed; \
		failed="$$failed $$(cat $(SIGNOFF_GROUP_DIR)/$$group.failed)"; \
	done
endef

signoff:
	+@rm -rf $(SIGNOFF_GROUP_DIR); mkdir -p $(SIGNOFF_GROUP_DIR); failed=""; \
	echo "== sources $$(date -u +%H:%M:%S)"; \
	$(MAKE) --no-print-directory $(SIGNOFF_SOURCES) || { echo "FAIL signoff: sources"; exit 1; }; \
	echo "== databases $$(date -u +%H:%M:%S)"; \
	$(call signoff_together,released-builds,$(SIGNOFF_RELEASED_BUILDS),stepping-builds,$(SIGNOFF_STEPPING_BUILDS),); \
	echo "== sign-off $$(date -u +%H:%M:%S)"; \
	$(call signoff_together,first,$(SIGNOFF_FIRST),second,$(SIGNOFF_SECOND),SIGNOFF_FLAGS="$(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)"); \
	echo "== power-split $$(date -u +%H:%M:%S)"; \
	$(MAKE) --no-print-directory power-split || failed="$$failed power-split"; \
	failed="$$(echo $$failed)"; \
	echo "== end $$(date -u +%H:%M:%S)"; \
	if [ -n "$$failed" ]; then echo "FAIL signoff: $$failed"; exit 1; fi; \
	echo "PASS signoff: $(SIGNOFF_PARTS)"
