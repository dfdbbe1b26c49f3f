# released benches with the kit's idle read edge
# The register-file models of this folder take the place of rtl/models. This
# file is read after eco/veto/veto.mk and eco/metal/metal.mk, whose copies
# and run lists it takes.
KITMODEL_DIR = eco/lp/kitmodel
KITMODEL_FILES ?= $(KITMODEL_DIR)/fakeregfile_32x46.v $(KITMODEL_DIR)/fakeregfile_64x64.v
KITMODEL_SIM_DIR ?= build/kitmodel/sim
KITMODEL_REVISIONS ?= base veto metal

# The ECO revision runs the 34-clock workload in place of the base's.
ECO_BENCH_RUNS = $(filter-out $(VETO_CASE_RUNS),$(VETO_BENCH_RUNS))
KITMODEL_BASE_RUNS = $(BENCH_RUNS) $(filter-out $(BENCH_RUNS),$(ECO_BENCH_RUNS))

# The shell lists the RTL files, because the patched copies can be made in
# the same make call.
kitmodel_bench_files = $(1)/rtl/dtt_pkg.sv $$(ls $(1)/rtl/*.sv | grep -v /dtt_pkg.sv) $(KITMODEL_FILES) \
	$(ICG_MODEL) $(1)/tb/apb_master.sv $(1)/tb/dtt_sector_tb.sv

.PHONY: kitmodel-sim

kitmodel-sim: $(VETO_SRC_DONE) $(METAL_SRC_DONE) $(ECO_CASES) | $(METAL_CASES)
	@failed=""; \
	for revision in $(KITMODEL_REVISIONS); do \
		case $$revision in \
			base) source=.; runs="$(KITMODEL_BASE_RUNS)";; \
			veto) source=$(VETO_SRC); runs="$(VETO_BENCH_RUNS)";; \
			metal) source=$(METAL_SRC); runs="$(METAL_BENCH_RUNS)";; \
			*) echo "unknown revision $$revision"; exit 1;; \
		esac; \
		mkdir -p $(KITMODEL_SIM_DIR)/$$revision; \
		for run in $$runs; do \
			log=$(KITMODEL_SIM_DIR)/$$revision/$$(basename $$run).log; \
			$(call simulate,dtt_sector_tb,$(call kitmodel_bench_files,$$source),+test=$$run) > $$log 2>&1; \
			verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
			printf '%-6s %-11s %-11s %s\n' $$revision $$(basename $$run) "$${verdict:-no verdict}" \
				"$$(grep -c '^ERROR' $$log) errors $$(grep FIGURE $$log | tr '\n' ' ')"; \
			[ "$$verdict" = "BENCH PASS" ] || failed="$$failed $$revision/$$(basename $$run)"; \
		done; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL kitmodel-sim:$$failed"; exit 1; fi; \
	echo "PASS kitmodel-sim: $(KITMODEL_REVISIONS)"
