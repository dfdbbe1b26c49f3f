# lp revision, RTL verification
# The metal revision's bench, runs and cases on the lp copy of the RTL. This
# file is read after eco/metal/metal.mk, eco/lp/lp.mk and
# eco/lp/kitmodel/kitmodel.mk.
LP_SIM_DIR = $(LP_DIR)/sim
LP_BENCH_RUNS = $(METAL_BENCH_RUNS)
LP_MODELS = $(KITMODEL_DIR)/fakeregfile_32x46.v $(KITMODEL_DIR)/fakeregfile_64x64.v

# The shell lists the RTL files, because the copy is made in the same make
# call.
lp_bench_files = $(1)/rtl/dtt_pkg.sv $$(ls $(1)/rtl/*.sv | grep -v /dtt_pkg.sv) $(1)/rtl/models/*.v \
	$(ICG_MODEL) $(LP_SRC)/tb/apb_master.sv $(LP_SRC)/tb/dtt_sector_tb.sv

.PHONY: lp-models-check lp-sim lp-lockstep lp-gate-check lp-mutants

# The lp copy must hold the register-file models that make read data unknown
# after an rclk edge without a read, because sign-off reads its models there.
lp-models-check: $(LP_SRC_DONE)
	@for model in $(LP_MODELS); do \
		cmp -s $$model $(LP_SRC)/rtl/models/$$(basename $$model) || \
			{ echo "FAIL lp-models-check: $(LP_SRC)/rtl/models/$$(basename $$model) is not $$model"; exit 1; }; \
	done

lp-sim: lp-models-check $(ECO_CASES) | $(METAL_CASES)
	mkdir -p $(LP_SIM_DIR)
	@failed=""; \
	for run in $(LP_BENCH_RUNS); do \
		log=$(LP_SIM_DIR)/$$(basename $$run).log; \
		$(call simulate,dtt_sector_tb,$(call lp_bench_files,$(LP_SRC)),+test=$$run) > $$log 2>&1; \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
		echo "$$(basename $$run): $${verdict:-no verdict} $$(grep -c '^ERROR' $$log) errors $$(grep FIGURE $$log | tr '\n' ' ')"; \
		[ "$$verdict" = "BENCH PASS" ] || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL lp-sim:$$failed"; exit 1; fi; \
	echo "PASS lp-sim: $(words $(LP_BENCH_RUNS)) runs"

# lockstep with the metal revision
# The metal copy runs beside the lp RTL on the bench's inputs, with every
# module and package renamed metal_* and with its own register-file models,
# which hold read data after an idle edge. Every output must be equal,
# unknown bits included, after every edge of clk and pclk.
LP_LOCKSTEP_DIR = $(LP_DIR)/lockstep
LP_METAL_COPY = $(LP_LOCKSTEP_DIR)/metal
LP_METAL_DONE = $(LP_METAL_COPY)/renamed
LP_LOCKSTEP_FILES = $(LP_METAL_COPY)/dtt_pkg.sv $$(ls $(LP_METAL_COPY)/*.sv $(LP_METAL_COPY)/*.v | grep -v /dtt_pkg.sv) \
	eco/lp/tb/lp_lockstep.sv

$(LP_METAL_DONE): $(METAL_SRC_DONE)
	rm -rf $(LP_METAL_COPY)
	mkdir -p $(LP_METAL_COPY)
	names=$$(cat $(METAL_SRC)/rtl/*.sv $(METAL_SRC)/rtl/models/*.v | sed -n 's/^\(module\|package\) \([A-Za-z0-9_]*\).*/\2/p' | sort -u); \
	rename=$$(for name in $$names; do printf 's/\\<%s\\>/metal_%s/g;' $$name $$name; done); \
	for file in $(METAL_SRC)/rtl/*.sv $(METAL_SRC)/rtl/models/*.v; do \
		sed "$$rename" $$file > $(LP_METAL_COPY)/$$(basename $$file) || exit 1; \
	done
	touch $@

# $(call lp_lockstep_judge,log) leaves "pass" or the reason in $$judged
lp_lockstep_judge = verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(1) | tail -1); \
	summary=$$(grep '^LOCKSTEP CHECK' $(1)); \
	if [ -z "$$verdict" ]; then judged="no verdict"; \
	elif [ "$$verdict" != "BENCH PASS" ]; then judged="$$verdict"; \
	elif [ -z "$$summary" ]; then judged="no lockstep summary"; \
	elif ! echo "$$summary" | grep -q ', 0 errors$$'; then judged=$$(echo "$$summary" | sed 's/^LOCKSTEP CHECK: //'); \
	else judged="pass"; fi

lp-lockstep: lp-models-check $(LP_METAL_DONE) $(ECO_CASES) | $(METAL_CASES)
	mkdir -p $(LP_LOCKSTEP_DIR)
	@failed=""; \
	for run in $(LP_BENCH_RUNS); do \
		log=$(LP_LOCKSTEP_DIR)/$$(basename $$run).log; \
		$(call simulate,dtt_sector_tb,$(call lp_bench_files,$(LP_SRC)) $(LP_LOCKSTEP_FILES),+test=$$run) > $$log 2>&1; \
		$(call lp_lockstep_judge,$$log); \
		echo "$$(basename $$run): $$judged, $$(grep '^LOCKSTEP CHECK' $$log | sed 's/^LOCKSTEP CHECK: //')"; \
		[ "$$judged" = pass ] || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL lp-lockstep:$$failed"; exit 1; fi; \
	echo "PASS lp-lockstep: $(words $(LP_BENCH_RUNS)) runs"

# gate enables
# The locked bench cannot see a gate that opens too often, so its runs are
# repeated with monitors bound into every register file, the pair ring and
# the unit gates. Each port must see an edge in exactly the clocks in which
# its enable or scan_en is high, each ring position must load in exactly the
# clocks in which its column loads a task or rotates, and each unit gate must
# stay closed from the end of a reset until the first open frame. A short
# bench of its own holds scan_en high, which the locked bench never does.
LP_GATE_DIR = $(LP_DIR)/gate
LP_GATE_FILES = eco/lp/tb/lp_gate_check.sv
LP_SHIFT_BENCH = eco/lp/tb/lp_shift_tb.sv
LP_GATE_CHECKS = 36
LP_GATE_RUNS = $(LP_BENCH_RUNS) shift

lp_shift_files = $(1)/rtl/dtt_pkg.sv $$(ls $(1)/rtl/*.sv | grep -v /dtt_pkg.sv) $(1)/rtl/models/*.v \
	$(ICG_MODEL) $(LP_SHIFT_BENCH)

# $(call lp_gate_sim,RTL copy,run,log) runs one bench with the monitors
lp_gate_sim = if [ "$(2)" = shift ]; then \
		$(call simulate,lp_shift_tb,$(call lp_shift_files,$(1)) $(LP_GATE_FILES),) > $(3) 2>&1; \
	else \
		$(call simulate,dtt_sector_tb,$(call lp_bench_files,$(1)) $(LP_GATE_FILES),+test=$(2)) > $(3) 2>&1; \
	fi

# $(call lp_gate_judge,log) leaves "pass" or the reason in $$judged
lp_gate_judge = verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(1) | tail -1); \
	checks=$$(grep -c '^GATE CHECK' $(1)); \
	dirty=$$(grep '^GATE CHECK' $(1) | grep -vc ', 0 errors$$'); \
	if [ -z "$$verdict" ]; then judged="no verdict"; \
	elif [ "$$verdict" != "BENCH PASS" ]; then judged="$$verdict"; \
	elif [ "$$checks" != $(LP_GATE_CHECKS) ]; then judged="$$checks of $(LP_GATE_CHECKS) monitors"; \
	elif [ "$$dirty" != 0 ]; then judged="$$dirty monitors with errors"; \
	else judged="pass"; fi

lp-gate-check: lp-models-check $(ECO_CASES) | $(METAL_CASES)
	mkdir -p $(LP_GATE_DIR)
	@failed=""; \
	for run in $(LP_GATE_RUNS); do \
		log=$(LP_GATE_DIR)/$$(basename $$run).log; \
		$(call lp_gate_sim,$(LP_SRC),$$run,$$log); \
		$(call lp_gate_judge,$$log); \
		echo "$$(basename $$run): $$judged, $$(grep -c '^GATE CHECK' $$log) monitors, $$(grep -c '^GATE ERROR' $$log) gate errors shown"; \
		[ "$$judged" = pass ] || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL lp-gate-check:$$failed"; exit 1; fi; \
	echo "PASS lp-gate-check: $(words $(LP_GATE_RUNS)) runs"

# mutants of the lines that eco/lp/rtl.patch changes
# Each mutant is applied to its own copy of the lp RTL. The locked bench runs
# until one run fails. A mutant that it does not catch goes through the
# lockstep runs and then through the runs with the monitors. A mutant that
# survives all three, does not apply or gives no verdict fails the target.
LP_MUTANTS = $(sort $(wildcard eco/lp/mutants/*.patch))
LP_MUTANT_DIR = $(LP_DIR)/mutants

lp-mutants: lp-models-check $(LP_METAL_DONE) $(ECO_CASES) | $(METAL_CASES)
	@missed=""; \
	for mutant in $(LP_MUTANTS); do \
		name=$$(basename $$mutant .patch); \
		copy=$(LP_MUTANT_DIR)/$$name; \
		rm -rf $$copy; \
		mkdir -p $$copy/lockstep $$copy/gate; \
		cp -r $(LP_SRC)/rtl $$copy/; \
		if ! patch -d $$copy -p0 --forward --no-backup-if-mismatch --quiet < $$mutant; then \
			echo "$$name: does not apply"; \
			missed="$$missed $$name"; \
			continue; \
		fi; \
		result="survived"; \
		for run in $(LP_BENCH_RUNS); do \
			log=$$copy/$$(basename $$run).log; \
			$(call simulate,dtt_sector_tb,$(call lp_bench_files,$$copy),+test=$$run) > $$log 2>&1; \
			verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
			if [ -z "$$verdict" ]; then result="no verdict in $$(basename $$run)"; break; fi; \
			if [ "$$verdict" = "BENCH FAIL" ]; then result="caught by $$(basename $$run), $$(grep -c '^ERROR' $$log) errors"; break; fi; \
		done; \
		if [ "$$result" = survived ]; then \
			for run in $(LP_BENCH_RUNS); do \
				log=$$copy/lockstep/$$(basename $$run).log; \
				$(call simulate,dtt_sector_tb,$(call lp_bench_files,$$copy) $(LP_LOCKSTEP_FILES),+test=$$run) > $$log 2>&1; \
				$(call lp_lockstep_judge,$$log); \
				if [ "$$judged" != pass ]; then result="caught in lockstep by $$(basename $$run), $$judged"; break; fi; \
			done; \
		fi; \
		if [ "$$result" = survived ]; then \
			for run in $(LP_GATE_RUNS); do \
				log=$$copy/gate/$$(basename $$run).log; \
				$(call lp_gate_sim,$$copy,$$run,$$log); \
				$(call lp_gate_judge,$$log); \
				if [ "$$judged" != pass ]; then result="caught by the monitors in $$(basename $$run), $$judged"; break; fi; \
			done; \
		fi; \
		printf '%-28s %-60s %s\n' "$$name" "$$(head -1 $$mutant)" "$$result"; \
		case "$$result" in caught*) ;; *) missed="$$missed $$name";; esac; \
	done; \
	if [ -n "$$missed" ]; then echo "FAIL lp-mutants:$$missed"; exit 1; fi; \
	echo "PASS lp-mutants: $(words $(LP_MUTANTS)) mutants caught"

# the lp revision's part of continuous integration, RTL level only
.PHONY: lp-ci
lp-ci: lp-sim lp-gate-check lp-lockstep
