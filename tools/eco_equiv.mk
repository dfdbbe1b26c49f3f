# equivalence of an ECO netlist with the frozen netlist
# Both sides are routed netlists with the same registers, so they are paired
# one to one and the claim is strict. Scan is held off, as for the final
# netlist against the RTL. The checker runs in the real folder of
# ECO_EQUIV_DIR with its inputs one folder below.
ECO_EQUIV_DIR ?= build/eco/equiv
ECO_EQUIV_NAME ?= eco
ECO_EQUIV_CONSTANTS ?= $(EQUIV_FINAL_CONSTANTS)
ECO_EQUIV_THREADS ?= $(ECO_THREADS)
ECO_EQUIV_MATCH ?= registers: paired

# $(call eco_equiv,FROZEN_NETLIST,ECO_NETLIST)
define eco_equiv
	mkdir -p $(ECO_EQUIV_DIR)/$(ECO_EQUIV_NAME)
	cp $(1) $(ECO_EQUIV_DIR)/$(ECO_EQUIV_NAME)/frozen.v
	cp $(2) $(ECO_EQUIV_DIR)/$(ECO_EQUIV_NAME)/eco.v
	{ echo "input_paths: ['$(ECO_EQUIV_NAME)/frozen.v', '$(ECO_EQUIV_NAME)/eco.v']"; \
	echo "verilog_design1_top: '$(DESIGN)'"; \
	echo "verilog_design2_top: '$(DESIGN)'"; \
	echo "liberty_files:"; \
	$(foreach lib,$(realpath $(EQUIV_LIBS)),echo "  - '$(lib)'";) \
	echo "$(ECO_EQUIV_MATCH)"; \
	echo "clock: ['clk', 'pclk']"; \
	echo "control_rule: off"; \
	echo "constants: $(ECO_EQUIV_CONSTANTS)"; \
	echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	echo "threads: $(ECO_EQUIV_THREADS)"; \
	echo "report_json: '$(ECO_EQUIV_NAME)/report.json'"; \
	echo "log_file: '$(ECO_EQUIV_NAME)/eqcheck.log'"; \
	} > $(ECO_EQUIV_DIR)/$(ECO_EQUIV_NAME)/job.yaml
	$(call equiv_run_in,$(ECO_EQUIV_DIR),$(ECO_EQUIV_NAME))
endef

# $(call equiv_run_in,DIR,FOLDER) passes on exit 0 alone.
define equiv_run_in
	cd -P $(1) || exit 1; \
	$(EQCHECK) --config $(2)/job.yaml > $(2)/eqcheck.out 2>&1; status=$$?; \
	grep -E 'Verdict|Found difference|diagnosis' $(2)/eqcheck.out; \
	if [ $$status -ne 0 ]; then \
		grep -q Verdict $(2)/eqcheck.out || tail -5 $(2)/eqcheck.out; \
		echo "FAIL equivalence of the $(2) netlist with the frozen netlist: exit $$status"; exit 1; \
	fi; \
	echo "PASS equivalence of the $(2) netlist with the frozen netlist"
endef
