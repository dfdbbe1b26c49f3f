# load shares of the register groups and register-file ports on the metal revision's workload
LP_MEASURE_DIR = build/lp/measure
LP_MEASURE_LOG = $(LP_MEASURE_DIR)/workload34.log
LP_MEASURE_TABLE = $(LP_MEASURE_DIR)/power_table.txt
LP_MEASURE_RUN = ../../build/eco/cases/workload34
LP_MEASURE_POWER = build/signoff/dtt_sector_metal/power
LP_MEASURE_NETLIST = build/signoff/dtt_sector_metal/layout/final.v

.PHONY: lp-measure

lp-measure: $(METAL_SRC_DONE) $(ECO_CASES)
	mkdir -p $(LP_MEASURE_DIR)
	-$(call simulate,dtt_sector_tb,$(call metal_bench_files,$(METAL_SRC)) eco/lp/measure/lp_measure.sv,+test=$(LP_MEASURE_RUN)) \
		> $(LP_MEASURE_LOG) 2>&1
	@grep -q '^BENCH PASS' $(LP_MEASURE_LOG) || { echo "FAIL lp-measure: no BENCH PASS in $(LP_MEASURE_LOG)"; exit 1; }
	@grep -q '^LP TABLE END' $(LP_MEASURE_LOG) || { echo "FAIL lp-measure: no table in $(LP_MEASURE_LOG)"; exit 1; }
	$(PYTHON) eco/lp/measure/power_table.py --log $(LP_MEASURE_LOG) --power $(LP_MEASURE_POWER) \
		--netlist $(LP_MEASURE_NETLIST) > $(LP_MEASURE_TABLE)
	cat $(LP_MEASURE_TABLE)
