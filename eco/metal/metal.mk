# metal revision
# The veto revision with each trigger output vetoed on the flags of its own
# inputs. The veto revision's patches and then those of eco/metal are applied
# to copies of the frozen RTL, testbench and model under build/metal/src.
METAL_DIR = build/metal
METAL_SRC = $(METAL_DIR)/src
METAL_PATCHES = $(VETO_PATCHES) $(sort $(wildcard eco/metal/*.patch))
METAL_SRC_KEY = $(METAL_DIR)/src.key
METAL_SRC_DONE = $(METAL_SRC)/patched

.PHONY: metal-src metal-model-test metal-cases metal-cases-check metal-sim metal-mutants metal-ci

$(METAL_SRC_KEY): FORCE
	@$(STAGE_KEY) key $@ --files $(VETO_SOURCES) $(METAL_PATCHES)

$(METAL_SRC_DONE): $(METAL_SRC_KEY)
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r rtl tb model $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do \
		patch -d $(METAL_SRC) -p0 --forward --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

metal-src: $(METAL_SRC_DONE)

# model tests of the patched model
metal-model-test: $(METAL_SRC_DONE)
	$(PYTHON) -m pytest -q -p no:cacheprovider $(METAL_SRC)/model

# cases of the metal run, written by the patched model
METAL_CASE_RUNS = metal
METAL_CASES = tests/cases/metal/meta.hex
METAL_CASES_FRESH = $(METAL_DIR)/cases
METAL_GENERATE = $(PYTHON) eco/metal/cases.py --model $(METAL_SRC)/model

metal-cases: $(METAL_SRC_DONE)
	$(METAL_GENERATE) --out tests/cases

$(METAL_CASES): | $(METAL_SRC_DONE)
	$(METAL_GENERATE) --out tests/cases

# The cases in tests/cases must be exactly what the patched model writes, so
# a second generation in build/metal/cases is compared with them.
metal-cases-check: $(METAL_SRC_DONE) | $(METAL_CASES)
	rm -rf $(METAL_CASES_FRESH)
	$(METAL_GENERATE) --out $(METAL_CASES_FRESH) > /dev/null
	@for run in $(METAL_CASE_RUNS); do \
		diff -r -q $(METAL_CASES_FRESH)/$$run tests/cases/$$run || { echo "FAIL metal-cases-check: $$run"; exit 1; }; \
	done

# testbench of the metal revision on the patched RTL
# Its runs are the veto revision's, with the metal run in place of the veto
# run. The shell lists the RTL files, because the copy is made in the same
# make call.
METAL_SIM_DIR = $(METAL_DIR)/sim
METAL_BENCH_RUNS = $(filter-out $(VETO_CASE_RUNS),$(VETO_BENCH_RUNS)) $(METAL_CASE_RUNS)
metal_bench_files = $(1)/rtl/dtt_pkg.sv $$(ls $(1)/rtl/*.sv | grep -v /dtt_pkg.sv) $(1)/rtl/models/*.v \
	$(ICG_MODEL) $(METAL_SRC)/tb/apb_master.sv $(METAL_SRC)/tb/dtt_sector_tb.sv

metal-sim: $(METAL_SRC_DONE) $(ECO_CASES) | $(METAL_CASES)
	mkdir -p $(METAL_SIM_DIR)
	@failed=""; \
	for run in $(METAL_BENCH_RUNS); do \
		log=$(METAL_SIM_DIR)/$$(basename $$run).log; \
		$(call simulate,dtt_sector_tb,$(call metal_bench_files,$(METAL_SRC)),+test=$$run) > $$log 2>&1; \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
		echo "$$(basename $$run): $${verdict:-no verdict} $$(grep FIGURE $$log | tr '\n' ' ')"; \
		[ "$$verdict" = "BENCH PASS" ] || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL metal-sim:$$failed"; exit 1; fi

# mutants of the lines that eco/metal/rtl.patch changes
# Each mutant is applied to its own copy of the patched RTL, and the bench
# runs until one run fails. A mutant that survives every run, does not apply
# or gives no verdict fails the target.
METAL_MUTANTS = $(sort $(wildcard eco/metal/mutants/*.patch))
METAL_MUTANT_DIR = $(METAL_DIR)/mutants
METAL_MUTANT_RUNS = $(METAL_CASE_RUNS)

metal-mutants: $(METAL_SRC_DONE) | $(METAL_CASES)
	@missed=""; \
	for mutant in $(METAL_MUTANTS); do \
		name=$$(basename $$mutant .patch); \
		copy=$(METAL_MUTANT_DIR)/$$name; \
		rm -rf $$copy; \
		mkdir -p $$copy; \
		cp -r $(METAL_SRC)/rtl $$copy/; \
		if ! patch -d $$copy -p0 --forward --no-backup-if-mismatch --quiet < $$mutant; then \
			echo "$$name: does not apply"; \
			missed="$$missed $$name"; \
			continue; \
		fi; \
		result="survived"; \
		for run in $(METAL_MUTANT_RUNS); do \
			log=$$copy/$$run.log; \
			$(call simulate,dtt_sector_tb,$(call metal_bench_files,$$copy),+test=$$run) > $$log 2>&1; \
			verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
			if [ -z "$$verdict" ]; then result="no verdict in $$run"; break; fi; \
			if [ "$$verdict" = "BENCH FAIL" ]; then result="caught by $$run, $$(grep -c '^ERROR' $$log) errors"; break; fi; \
		done; \
		printf '%-30s %-72s %s\n' "$$name" "$$(head -1 $$mutant)" "$$result"; \
		case "$$result" in caught*) ;; *) missed="$$missed $$name";; esac; \
	done; \
	if [ -n "$$missed" ]; then echo "FAIL metal-mutants:$$missed"; exit 1; fi; \
	echo "PASS metal-mutants: $(words $(METAL_MUTANTS)) mutants caught"

# the metal revision's part of continuous integration, RTL level only
metal-ci: metal-model-test metal-cases-check metal-sim

# layout
