# fast revision, RTL verification
# Read after eco/fast/src.mk, whose copy under build/fast/src holds the fast
# RTL with the bench and model patches of eco/fast applied.
FAST_BENCH_DIR = build/fast/bench
FAST_BENCH_PERIOD_NS = 0.712
FAST_SIM_RTL ?= $(FAST_SRC)

.PHONY: fast-model-test fast-cases fast-cases-check fast-sim fast-gate-check fast-mutants fast-ci

# model tests of the patched model
fast-model-test: $(FAST_SRC_DONE)
	$(PYTHON) -m pytest -q -p no:cacheprovider $(FAST_SRC)/model

# cases
# fast_framing and fast_reset are committed. The 35-clock workload and the
# earlier revisions' runs retimed for the fast framing are written into
# build/fast/cases, because every earlier case expects its last frame before
# an idle gap to time out at 34 clocks.
FAST_CASE_RUNS = fast_framing fast_reset
FAST_CASES = $(FAST_CASE_RUNS:%=tests/cases/%/meta.hex)
FAST_CASES_FRESH = build/fast/cases_fresh
FAST_GENERATE = $(PYTHON) eco/fast/cases.py --model $(FAST_SRC)/model

FAST_BUILD_CASES = build/fast/cases
FAST_BUILD_CASES_KEY = build/fast/cases.key
FAST_WORKLOAD = $(FAST_BUILD_CASES)/workload35/stim.hex
FAST_RETIMED_RUNS = frame34 counts hist framing commit reset_clk reset_apb reset_both reset_order reset_bound \
	reset_commit vertex bounds random metal

fast-cases: $(FAST_SRC_DONE)
	$(FAST_GENERATE) --out tests/cases

$(FAST_CASES): | $(FAST_SRC_DONE)
	$(FAST_GENERATE) --out tests/cases

$(FAST_BUILD_CASES_KEY): FORCE
	@mkdir -p $(@D)
	@$(STAGE_KEY) key $@ --files eco/fast/cases.py eco/metal/cases.py $(VETO_SOURCES) $(FAST_PATCHES)

$(FAST_WORKLOAD): $(FAST_BUILD_CASES_KEY) | $(FAST_SRC_DONE)
	rm -rf $(FAST_BUILD_CASES)
	$(FAST_GENERATE) --workload $(FAST_BUILD_CASES) --retimed $(FAST_BUILD_CASES)/retimed

fast-cases-check: $(FAST_SRC_DONE) | $(FAST_CASES)
	rm -rf $(FAST_CASES_FRESH)
	$(FAST_GENERATE) --out $(FAST_CASES_FRESH) > /dev/null
	@for run in $(FAST_CASE_RUNS); do \
		diff -r -q $(FAST_CASES_FRESH)/$$run tests/cases/$$run || { echo "FAIL fast-cases-check: $$run"; exit 1; }; \
	done; \
	echo "PASS fast-cases-check: $(FAST_CASE_RUNS)"

# bench runs
# The committed runs and the workload make the fast list. The retimed runs
# follow, so that the arithmetic, histogram, commit and reset cases of the
# earlier revisions also run on the fast RTL. A run that prints the figure
# must show at least 350 pair tests per crossing, and every run a latency of
# at most 53 clocks.
FAST_SIM_DIR = $(FAST_BENCH_DIR)/sim
FAST_LIST_RUNS = $(FAST_CASE_RUNS) ../../$(FAST_BUILD_CASES)/workload35
FAST_BENCH_RUNS = $(FAST_LIST_RUNS) $(FAST_RETIMED_RUNS:%=../../$(FAST_BUILD_CASES)/retimed/%)
FAST_MIN_PAIR_TESTS = 350
FAST_MAX_LATENCY = 53

# The shell lists the RTL files, because the copy is made in the same make
# call.
fast_bench_files = $(1)/rtl/dtt_pkg.sv $$(ls $(1)/rtl/*.sv | grep -v /dtt_pkg.sv) $(1)/rtl/models/*.v \
	$(ICG_MODEL) $(FAST_SRC)/tb/apb_master.sv $(FAST_SRC)/tb/dtt_sector_tb.sv

# $(call fast_judge,log) leaves "pass" or the reason in $$judged
fast_judge = verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(1) | tail -1); \
	latency=$$(sed -n 's/^FIGURE decision_latency //p' $(1)); \
	tests=$$(sed -n 's/^FIGURE pair_tests_per_crossing //p' $(1)); \
	if [ -z "$$verdict" ]; then judged="no verdict"; \
	elif [ "$$verdict" != "BENCH PASS" ]; then judged="$$verdict, $$(grep -c '^ERROR' $(1)) errors"; \
	elif [ -z "$$latency" ] || [ "$$latency" -gt $(FAST_MAX_LATENCY) ]; then judged="latency $${latency:-missing}"; \
	elif [ -n "$$tests" ] && [ "$$tests" -lt $(FAST_MIN_PAIR_TESTS) ]; then judged="$$tests pair tests"; \
	else judged="pass"; fi

fast-sim: $(FAST_SRC_DONE) $(FAST_WORKLOAD) | $(FAST_CASES)
	mkdir -p $(FAST_SIM_DIR)
	@failed=""; \
	for run in $(FAST_BENCH_RUNS); do \
		log=$(FAST_SIM_DIR)/$$(basename $$run).log; \
		$(call simulate,dtt_sector_tb,$(call fast_bench_files,$(FAST_SIM_RTL)),+test=$$run +period_ns=$(FAST_BENCH_PERIOD_NS)) \
			> $$log 2>&1; \
		$(call fast_judge,$$log); \
		echo "$$(basename $$run): $$judged, $$(grep FIGURE $$log | tr '\n' ' ')"; \
		[ "$$judged" = pass ] || failed="$$failed $$(basename $$run)"; \
	done; \
	grep -q '^FIGURE pair_tests_per_crossing' $(FAST_SIM_DIR)/workload35.log || failed="$$failed workload35-figure"; \
	if [ -n "$$failed" ]; then echo "FAIL fast-sim:$$failed"; exit 1; fi; \
	echo "PASS fast-sim: $(words $(FAST_BENCH_RUNS)) runs on $(FAST_SIM_RTL)"

# gate enables
# The lp revision's monitors are bound into the fast runs and the shift
# bench. None of them counts clocks of a frame, so they hold for frames of
# 35 clocks as they are.
FAST_GATE_DIR = $(FAST_BENCH_DIR)/gate
FAST_GATE_RUNS = $(FAST_BENCH_RUNS) shift

# $(call fast_gate_sim,RTL copy,run,log) runs one bench with the monitors
fast_gate_sim = if [ "$(2)" = shift ]; then \
		$(call simulate,lp_shift_tb,$(call lp_shift_files,$(1)) $(LP_GATE_FILES),) > $(3) 2>&1; \
	else \
		$(call simulate,dtt_sector_tb,$(call fast_bench_files,$(1)) $(LP_GATE_FILES),+test=$(2) \
			+period_ns=$(FAST_BENCH_PERIOD_NS)) > $(3) 2>&1; \
	fi

fast-gate-check: $(FAST_SRC_DONE) $(FAST_WORKLOAD) | $(FAST_CASES)
	mkdir -p $(FAST_GATE_DIR)
	@failed=""; \
	for run in $(FAST_GATE_RUNS); do \
		log=$(FAST_GATE_DIR)/$$(basename $$run).log; \
		$(call fast_gate_sim,$(FAST_SIM_RTL),$$run,$$log); \
		$(call lp_gate_judge,$$log); \
		echo "$$(basename $$run): $$judged, $$(grep -c '^GATE CHECK' $$log) monitors, $$(grep -c '^GATE ERROR' $$log) gate errors shown"; \
		[ "$$judged" = pass ] || failed="$$failed $$(basename $$run)"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL fast-gate-check:$$failed"; exit 1; fi; \
	echo "PASS fast-gate-check: $(words $(FAST_GATE_RUNS)) runs"

# mutants of the lines that eco/fast/rtl.patch changes
# Each mutant is applied to its own copy of the fast RTL. The bench runs
# until one run fails, and a mutant that it does not catch goes through the
# runs with the gate monitors. A mutant that survives both, does not apply or
# gives no verdict fails the target.
FAST_MUTANTS = $(sort $(wildcard eco/fast/mutants/*.patch))
FAST_MUTANT_DIR = build/fast/mutants

fast-mutants: $(FAST_SRC_DONE) $(FAST_WORKLOAD) | $(FAST_CASES)
	@missed=""; \
	for mutant in $(FAST_MUTANTS); do \
		name=$$(basename $$mutant .patch); \
		copy=$(FAST_MUTANT_DIR)/$$name; \
		rm -rf $$copy; \
		mkdir -p $$copy/gate; \
		cp -r $(FAST_SRC)/rtl $$copy/; \
		if ! patch -d $$copy -p0 --forward --no-backup-if-mismatch --quiet < $$mutant; then \
			echo "$$name: does not apply"; \
			missed="$$missed $$name"; \
			continue; \
		fi; \
		result="survived"; \
		for run in $(FAST_BENCH_RUNS); do \
			log=$$copy/$$(basename $$run).log; \
			$(call simulate,dtt_sector_tb,$(call fast_bench_files,$$copy),+test=$$run +period_ns=$(FAST_BENCH_PERIOD_NS)) \
				> $$log 2>&1; \
			$(call fast_judge,$$log); \
			if [ "$$judged" = "no verdict" ]; then result="no verdict in $$(basename $$run)"; break; fi; \
			if [ "$$judged" != pass ]; then result="caught by $$(basename $$run), $$judged"; break; fi; \
		done; \
		if [ "$$result" = survived ]; then \
			for run in $(FAST_GATE_RUNS); do \
				log=$$copy/gate/$$(basename $$run).log; \
				$(call fast_gate_sim,$$copy,$$run,$$log); \
				$(call lp_gate_judge,$$log); \
				if [ "$$judged" != pass ]; then result="caught by the monitors in $$(basename $$run), $$judged"; break; fi; \
			done; \
		fi; \
		printf '%-30s %-62s %s\n' "$$name" "$$(head -1 $$mutant)" "$$result"; \
		case "$$result" in caught*) ;; *) missed="$$missed $$name";; esac; \
	done; \
	if [ -n "$$missed" ]; then echo "FAIL fast-mutants:$$missed"; exit 1; fi; \
	echo "PASS fast-mutants: $(words $(FAST_MUTANTS)) mutants caught"

# the fast revision's part of continuous integration, RTL level only
fast-ci: fast-model-test fast-cases-check fast-sim

# first-touch map proof
# No clock holds a snapshot clear of a bank and a write to the same bank,
# which is the only clock where touch_clear_over_mark differs from the RTL.
FAST_PROOF_DIR = build/fast/proof

.PHONY: fast-touch-proof

fast-touch-proof: $(FAST_SRC_DONE)
	rm -rf $(FAST_PROOF_DIR)
	mkdir -p $(FAST_PROOF_DIR)
	sby -f -d $(FAST_PROOF_DIR)/prove eco/fast/proofs/touch_clear.sby prove > $(FAST_PROOF_DIR)/prove.log 2>&1; \
	status=$$?; grep -h 'DONE\|summary' $(FAST_PROOF_DIR)/prove.log | tail -3; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS' $(FAST_PROOF_DIR)/prove/status; then \
		echo "FAIL fast-touch-proof: see $(FAST_PROOF_DIR)/prove.log"; exit 1; fi; \
	echo "PASS fast-touch-proof: no snapshot clear meets a write of the same bank"
