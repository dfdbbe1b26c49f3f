# fast revision, lockstep with the lp revision
# The lp copy of the RTL runs beside the fast RTL on the fast bench's inputs,
# with every module and package renamed lp_* and with its own register-file
# models. Every output must be equal, unknown bits included, after every edge
# of clk and pclk, except apb_prdata in a read of ID, up to the first clock
# that is the 35th clock of an open frame and has no start. The bench finds
# that clock from the inputs. Read after eco/lp/verify.mk and
# eco/fast/verify.mk.
FAST_LOCKSTEP_DIR = $(FAST_DIR)/lockstep_lp
FAST_LOCKSTEP_COPY = $(FAST_LOCKSTEP_DIR)/lp
FAST_LOCKSTEP_DONE = $(FAST_LOCKSTEP_COPY)/renamed
FAST_LOCKSTEP_BENCH = eco/fast/tb/fast_lockstep_lp.sv

.PHONY: fast-lockstep-lp fast-lockstep-lp-bad

fast_lockstep_files = $(1)/dtt_pkg.sv $$(ls $(1)/*.sv $(1)/*.v | grep -v /dtt_pkg.sv) $(FAST_LOCKSTEP_BENCH)

$(FAST_LOCKSTEP_DONE): $(LP_SRC_DONE)
	rm -rf $(FAST_LOCKSTEP_COPY)
	mkdir -p $(FAST_LOCKSTEP_COPY)
	names=$$(cat $(LP_SRC)/rtl/*.sv $(LP_SRC)/rtl/models/*.v | sed -n 's/^\(module\|package\) \([A-Za-z0-9_]*\).*/\2/p' | sort -u); \
	rename=$$(for name in $$names; do printf 's/\\<%s\\>/lp_%s/g;' $$name $$name; done); \
	for file in $(LP_SRC)/rtl/*.sv $(LP_SRC)/rtl/models/*.v; do \
		sed "$$rename" $$file > $(FAST_LOCKSTEP_COPY)/$$(basename $$file) || exit 1; \
	done
	touch $@

# $(call fast_lockstep_sim,lp copy,run,log) runs one case of the fast bench
fast_lockstep_sim = $(call simulate,dtt_sector_tb,$(call fast_bench_files,$(FAST_SIM_RTL)) $(call fast_lockstep_files,$(1)),\
	+test=$(2) +period_ns=$(FAST_BENCH_PERIOD_NS)) > $(3) 2>&1

# Every run of the list has a frame that the timeout closes, so a run without
# a bound means that the bench lost the framing.
# $(call fast_lockstep_judge,log) leaves "pass" or the reason in $$judged
fast_lockstep_judge = $(call lp_lockstep_judge,$(1)); \
	if [ "$$judged" = pass ] && echo "$$summary" | grep -q '^LOCKSTEP CHECK: 0 clk compares'; then judged="no clk compares"; \
	elif [ "$$judged" = pass ] && echo "$$summary" | grep -q 'bound at clock none'; then judged="no bound"; fi

fast-lockstep-lp: lp-models-check $(FAST_SRC_DONE) $(FAST_LOCKSTEP_DONE) $(FAST_WORKLOAD) | $(FAST_CASES)
	mkdir -p $(FAST_LOCKSTEP_DIR)
	@failed=""; \
	for run in $(FAST_BENCH_RUNS); do \
		log=$(FAST_LOCKSTEP_DIR)/$$(basename $$run).log; \
		$(call fast_lockstep_sim,$(FAST_LOCKSTEP_COPY),$$run,$$log); \
		$(call fast_lockstep_judge,$$log); \
		echo "$$(basename $$run): $$judged, $$(grep '^LOCKSTEP CHECK' $$log | sed 's/^LOCKSTEP CHECK: //')"; \
		[ "$$judged" = pass ] || failed="$$failed $$(basename $$run)"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL fast-lockstep-lp:$$failed"; exit 1; fi; \
	echo "PASS fast-lockstep-lp: $(words $(FAST_BENCH_RUNS)) runs"

# bad input
# A copy of the lp RTL with one edit must fail the check. The default sets the
# lowest spare bit of dec_word in every clock that carries a decision word, in
# a run whose decision words mostly come before the bound.
FAST_LOCKSTEP_BAD = $(FAST_LOCKSTEP_DIR)/bad
FAST_LOCKSTEP_BAD_FILE = decision.sv
FAST_LOCKSTEP_BAD_EDIT = s/{6'd0, port_word}/{5'd0, dec_valid, port_word}/
FAST_LOCKSTEP_BAD_RUN = ../../$(FAST_BUILD_CASES)/retimed/frame34

fast-lockstep-lp-bad: $(FAST_SRC_DONE) $(FAST_LOCKSTEP_DONE) $(FAST_WORKLOAD) | $(FAST_CASES)
	rm -rf $(FAST_LOCKSTEP_BAD)
	mkdir -p $(FAST_LOCKSTEP_BAD)
	cp $(FAST_LOCKSTEP_COPY)/*.sv $(FAST_LOCKSTEP_COPY)/*.v $(FAST_LOCKSTEP_BAD)/
	sed -i "$(FAST_LOCKSTEP_BAD_EDIT)" $(FAST_LOCKSTEP_BAD)/$(FAST_LOCKSTEP_BAD_FILE)
	@if cmp -s $(FAST_LOCKSTEP_COPY)/$(FAST_LOCKSTEP_BAD_FILE) $(FAST_LOCKSTEP_BAD)/$(FAST_LOCKSTEP_BAD_FILE); then \
		echo "FAIL fast-lockstep-lp-bad: the edit leaves $(FAST_LOCKSTEP_BAD_FILE) as it was"; exit 1; \
	fi
	@log=$(FAST_LOCKSTEP_BAD)/$$(basename $(FAST_LOCKSTEP_BAD_RUN)).log; \
	$(call fast_lockstep_sim,$(FAST_LOCKSTEP_BAD),$(FAST_LOCKSTEP_BAD_RUN),$$log); \
	$(call fast_lockstep_judge,$$log); \
	grep '^LOCKSTEP ERROR' $$log | head -3; \
	echo "$$(basename $(FAST_LOCKSTEP_BAD_RUN)): $$judged"; \
	if ! echo "$$judged" | grep -q ' [1-9][0-9]* errors$$'; then \
		echo "FAIL fast-lockstep-lp-bad: no lockstep error"; exit 1; \
	fi; \
	echo "PASS fast-lockstep-lp-bad: the edited lp copy fails the check"

# continuous integration
fast-ci: fast-lockstep-lp fast-lockstep-lp-bad
