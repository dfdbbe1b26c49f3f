# equivalence
# The checker refuses a path through a symbolic link and inputs that lie in
# its own working folder, so it runs in the real folder of EQUIV_DIR with each
# proof's inputs one folder below.
EQUIV_DIR ?= build/equiv
EQUIV_THREADS ?= $(THREADS)
EQUIV_WALL_S ?= 1800
EQUIV_SYNTH_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_FINAL_NETLIST ?= $(RESULTS)/6_final.v
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQUIV_LIBS = $(foreach vt,$(VT_LIST),$(foreach group,AO INVBUF OA SEQ SIMPLE, \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	$(MACROS:%=$(PLATFORM_DIR)/lib/NLDM/%.lib)

# The RTL ties the scan outputs low, and the chains are stitched in layout.
EQUIV_SCAN_OUTPUTS = scan_out

# Scan is held off for the routed netlist. test_mode is held at 0 as well,
# because it keeps the reset synchronizers from ever asserting their reset.
EQUIV_FINAL_CONSTANTS = {scan_en: 0, test_mode: 0}

.PHONY: equiv-synth equiv

# references
$(EQUIV_DIR)/synth/reference.v: $(RTL_KEY)
	mkdir -p $(@D)
	$(GATESYN) ref --top $(DESIGN) $(EQUIV_LIBS:%=--lib %) --ignore-assertions \
		--findings $(@D)/findings.txt -o $@ $(RTL_FILES) > $(@D)/reference.log 2>&1 \
		|| (tail -20 $(@D)/reference.log; exit 1)

$(EQUIV_DIR)/final/reference.v: $(RTL_KEY)
	mkdir -p $(@D)
	$(GATESYN) ref --top $(DESIGN) $(EQUIV_LIBS:%=--lib %) --ignore-assertions \
		$(EQUIV_SCAN_OUTPUTS:%=--remove-port %) \
		--findings $(@D)/findings.txt -o $@ $(RTL_FILES) > $(@D)/reference.log 2>&1 \
		|| (tail -20 $(@D)/reference.log; exit 1)

# netlists
$(EQUIV_DIR)/synth/netlist.v: $(EQUIV_SYNTH_NETLIST)
	mkdir -p $(@D)
	cp $< $@

# The scan outputs become plain wires in a copy of the routed netlist.
$(EQUIV_DIR)/final/netlist.v: $(EQUIV_FINAL_NETLIST)
	mkdir -p $(@D)
	cp $< $@
	for port in $(EQUIV_SCAN_OUTPUTS); do \
		sed -i -E -e "/^module /,/\);/{/^\s*$$port,\s*\$$/d; s/,\s*$$port\)/)/}" \
			-e "s/^(\s*)output\s+(\[[0-9]+:[0-9]+\]\s*)?$$port;/\1wire \2$$port;/" $@; \
		! grep -Eq "^\s*output\s.*\b$$port;" $@ || exit 1; \
	done

# $(call equiv_job,FOLDER,CONSTANTS) writes the job file of one proof.
# The reference holds x where reads can pass the end of a table, so golden_x
# is dont_care. With two clocks the pulse rule is off.
define equiv_job
	{ echo "input_paths:"; \
	echo "  - ['$(1)/reference.v', '$(1)/reference.v.boxes']"; \
	echo "  - ['$(1)/netlist.v', '$(1)/reference.v.boxes']"; \
	echo "verilog_design1_top: '$(DESIGN)'"; \
	echo "verilog_design2_top: '$(DESIGN)'"; \
	echo "liberty_files:"; \
	$(foreach lib,$(realpath $(EQUIV_LIBS)),echo "  - '$(lib)'";) \
	echo "mode: replace"; \
	echo "golden_x: dont_care"; \
	echo "coarse_cells: true"; \
	echo "clock: ['clk', 'pclk']"; \
	echo "control_rule: off"; \
	$(if $(2),echo "constants: $(2)";) \
	echo "hints: ['$(realpath $(EQUIV_STAGES))']"; \
	echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	echo "threads: $(EQUIV_THREADS)"; \
	echo "report_json: '$(1)/report.json'"; \
	echo "log_file: '$(1)/eqcheck.log'"; \
	} > $(EQUIV_DIR)/$(1)/job.yaml
endef

# $(call equiv_run,FOLDER) passes on exit 0 alone, since a real fault can
# also end as 2 (no answer).
define equiv_run
	cd -P $(EQUIV_DIR) || exit 1; \
	$(EQCHECK) --config $(1)/job.yaml > $(1)/eqcheck.out 2>&1; status=$$?; \
	grep -E 'Verdict|Found difference|diagnosis' $(1)/eqcheck.out; \
	if [ $$status -ne 0 ]; then \
		grep -q Verdict $(1)/eqcheck.out || tail -5 $(1)/eqcheck.out; \
		echo "FAIL equivalence of the $(1) netlist: exit $$status"; exit 1; \
	fi; \
	echo "PASS equivalence of the $(1) netlist"
endef

# proofs
equiv-synth: $(EQUIV_DIR)/synth/reference.v $(EQUIV_DIR)/synth/netlist.v
	$(call equiv_job,synth,)
	$(call equiv_run,synth)

equiv: $(EQUIV_DIR)/final/reference.v $(EQUIV_DIR)/final/netlist.v
	$(call equiv_job,final,$(EQUIV_FINAL_CONSTANTS))
	$(call equiv_run,final)
