# equivalence proofs of the lp revision
.PHONY: lp-equiv lp-equiv-metal lp-equiv-wrappers

LP_EQUIV_THREADS ?= 4

# $(call lp_equiv_job,DIR,FOLDER,GOLDEN,CANDIDATE,TOP,CLOCKS,CONSTANTS,HINTS,LIBS)
# The golden and candidate are each a file or a list of files. Registers are
# free, because the references hold the registers under names of their own,
# and the gates of either kind are read as the enables of their registers.
define lp_equiv_job
	{ echo "input_paths:"; \
	echo "  - $(3)"; \
	echo "  - $(4)"; \
	echo "verilog_design1_top: '$(5)'"; \
	echo "verilog_design2_top: '$(5)'"; \
	echo "liberty_files:"; \
	$(foreach lib,$(realpath $(9)),echo "  - '$(lib)'";) \
	echo "mode: replace"; \
	echo "golden_x: dont_care"; \
	echo "coarse_cells: true"; \
	echo "clock_gates: as_enables"; \
	echo "clock: [$(6)]"; \
	echo "control_rule: off"; \
	echo "constants: $(7)"; \
	echo "hints: ['$(realpath $(8))']"; \
	echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	echo "threads: $(LP_EQUIV_THREADS)"; \
	echo "report_json: '$(2)/report.json'"; \
	echo "log_file: '$(2)/eqcheck.log'"; \
	} > $(1)/$(2)/job.yaml
endef

# $(call lp_equiv_run,DIR,FOLDER,CLAIM) passes on exit 0 alone.
define lp_equiv_run
	cd -P $(1) || exit 1; \
	start=$$(date +%s); \
	$(EQCHECK) --config $(2)/job.yaml > $(2)/eqcheck.out 2>&1; status=$$?; \
	grep -E 'Verdict|Found difference|diagnosis' $(2)/eqcheck.out; \
	echo "run time $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then \
		grep -q Verdict $(2)/eqcheck.out || tail -5 $(2)/eqcheck.out; \
		echo "FAIL $(3): exit $$status"; exit 1; \
	fi; \
	echo "PASS $(3)"
endef

# the lp revision's final netlist against the lp RTL
# The netlist with spare cells is proved by default. LP_EQUIV_NETLIST can name
# the flow's own final netlist or the synthesis netlist instead.
LP_EQUIV_NETLIST ?= $(LP_SPARE_RESULTS)/6_final.v
LP_EQUIV_VARS = RTL_DIR=$(LP_SRC)/rtl RTL_KEY=$(LP_DIR)/rtl.key EQUIV_DIR=$(LP_DIR)/equiv \
	EQUIV_STAGES=$(LP_DIR)/synth/stages EQUIV_FINAL_NETLIST=$(LP_EQUIV_NETLIST) \
	EQUIV_THREADS=$(LP_EQUIV_THREADS)

lp-equiv: $(LP_SRC_DONE) $(LP_EQUIV_NETLIST)
	rm -f $(LP_DIR)/equiv/final/netlist.v
	$(MAKE) --no-print-directory equiv $(LP_EQUIV_VARS) -o $(LP_EQUIV_NETLIST)

# the lp RTL against the metal revision's RTL
# The register-file wrappers are boxes on both sides, because their gated
# clock pins cannot match the macros' pins of the metal revision, and
# lp-equiv-wrappers proves them. The lp side is a synthesis of its own with
# the same boxes, since the candidate must be a netlist, and it is proved
# against the lp RTL first. Scan is held off.
LP_WRAPPERS = hist_ram track_ram
LP_METAL_DIR = $(LP_DIR)/equiv_metal
LP_METAL_CONSTANTS = {scan_en: 0}

# Boxes of one name must have the same pins on both sides, and the lp
# wrappers have scan_en. The metal side therefore takes the wrappers' ports
# and each file that differs from the metal RTL only in lines that name
# scan_en from the lp RTL (scan_wiring.txt lists them), so that wiring is
# common to both sides and unchecked.
LP_METAL_RTL_DIR = $(LP_METAL_DIR)/metal/rtl

# The shell lists the RTL files, because the lp copy can be made in the same
# make call.
lp_rtl_files = $(1)/dtt_pkg.sv $$(ls $(1)/*.sv | grep -v /dtt_pkg.sv)

lp-equiv-metal: $(LP_SRC_DONE) $(METAL_SRC_DONE)
	rm -rf $(LP_METAL_DIR)/metal $(LP_METAL_DIR)/lp $(LP_METAL_DIR)/proof $(LP_METAL_DIR)/synth_proof
	mkdir -p $(LP_METAL_DIR)/metal $(LP_METAL_DIR)/lp $(LP_METAL_DIR)/proof $(LP_METAL_DIR)/synth_proof
	cp -r $(METAL_SRC)/rtl $(LP_METAL_RTL_DIR)
	touch $(LP_METAL_DIR)/metal/scan_wiring.txt
	for file in $(LP_SRC)/rtl/*.sv; do \
		metal=$(LP_METAL_RTL_DIR)/$$(basename $$file); \
		[ -f $$metal ] || continue; \
		cmp -s $$file $$metal && continue; \
		diff $$metal $$file | grep '^[<>]' | grep -qv scan_en && continue; \
		cp $$file $$metal; \
		echo $$(basename $$file) >> $(LP_METAL_DIR)/metal/scan_wiring.txt; \
	done
	cp $(LP_WRAPPERS:%=$(LP_SRC)/rtl/%.sv) $(LP_METAL_RTL_DIR)/
	@echo "scan_en wiring from the lp RTL:" $$(cat $(LP_METAL_DIR)/metal/scan_wiring.txt)
	$(GATESYN) ref --top $(DESIGN) $(EQUIV_LIBS:%=--lib %) --ignore-assertions \
		$(LP_WRAPPERS:%=--blackbox %) --findings $(LP_METAL_DIR)/metal/findings.txt \
		-o $(LP_METAL_DIR)/metal/reference.v $(call lp_rtl_files,$(LP_METAL_RTL_DIR)) \
		> $(LP_METAL_DIR)/metal/reference.log 2>&1 \
		|| (tail -20 $(LP_METAL_DIR)/metal/reference.log; exit 1)
	$(GATESYN) ref --top $(DESIGN) $(EQUIV_LIBS:%=--lib %) --ignore-assertions \
		$(LP_WRAPPERS:%=--blackbox %) --findings $(LP_METAL_DIR)/lp/findings.txt \
		-o $(LP_METAL_DIR)/lp/reference.v $(call lp_rtl_files,$(LP_SRC)/rtl) \
		> $(LP_METAL_DIR)/lp/reference.log 2>&1 \
		|| (tail -20 $(LP_METAL_DIR)/lp/reference.log; exit 1)
	$(GATESYN) --top $(DESIGN) $(EQUIV_LIBS:%=--lib %) --threads $(LP_EQUIV_THREADS) --same-polarity \
		$(LP_WRAPPERS:%=--blackbox %) --stages $(LP_METAL_DIR)/lp/stages -o $(LP_METAL_DIR)/lp/netlist.v \
		$(call lp_rtl_files,$(LP_SRC)/rtl) > $(LP_METAL_DIR)/lp/synth.log 2>&1 \
		|| (tail -20 $(LP_METAL_DIR)/lp/synth.log; exit 1)
	cp $(LP_METAL_DIR)/lp/netlist.v $(LP_METAL_DIR)/proof/netlist.v
	cp $(LP_METAL_DIR)/lp/reference.v.boxes $(LP_METAL_DIR)/proof/boxes.v
	$(call lp_equiv_job,$(LP_METAL_DIR),synth_proof,['lp/reference.v'$(comma) 'lp/reference.v.boxes'], \
		['proof/netlist.v'$(comma) 'proof/boxes.v'],$(DESIGN),'clk'$(comma) 'pclk', \
		$(LP_METAL_CONSTANTS),$(LP_METAL_DIR)/lp/stages,$(EQUIV_LIBS))
	$(call lp_equiv_run,$(LP_METAL_DIR),synth_proof,equivalence of the boxed synthesis with the lp RTL)
	$(call lp_equiv_job,$(LP_METAL_DIR),proof,['metal/reference.v'$(comma) 'metal/reference.v.boxes'], \
		['proof/netlist.v'$(comma) 'proof/boxes.v'],$(DESIGN),'clk'$(comma) 'pclk', \
		$(LP_METAL_CONSTANTS),$(LP_METAL_DIR)/lp/stages,$(EQUIV_LIBS))
	$(call lp_equiv_run,$(LP_METAL_DIR),proof,equivalence of the lp RTL with the metal RTL)

# each gated wrapper of the lp RTL against the ungated one of the metal RTL
# A harness of eco/lp/equiv holds the wrapper and compares read data only in
# the clock after a read that meets no write of the same word. Each side has
# its own register-file model. The lp side is synthesized, because the
# candidate must be a netlist, and that netlist is proved against its RTL
# first. Registers are matched by behaviour, and every word can be read in any
# clock, so unequal contents show at a read.
# LP_WRAPPER_WRITE_ENABLE=rd_en gives each write gate the read enable, which
# must fail.
LP_WRAPPERS_DIR = $(LP_DIR)/equiv_wrappers
LP_WRAPPER_WRITE_ENABLE ?= wr_en
LP_WRAPPER_CONSTANTS = {scan_en: 0}
LP_EQUIV_CELL_LIBS = $(filter-out $(foreach macro,$(MACROS),%/$(macro).lib),$(EQUIV_LIBS))
lp_wrapper_model = $(if $(filter hist_ram,$(1)),fakeregfile_32x46,fakeregfile_64x64)

lp-equiv-wrappers: $(LP_WRAPPERS:%=lp-equiv-wrapper-%)
	@echo "PASS lp-equiv-wrappers: $(LP_WRAPPERS)"

lp-equiv-wrapper-%: $(LP_SRC_DONE) $(METAL_SRC_DONE)
	rm -rf $(LP_WRAPPERS_DIR)/$*
	mkdir -p $(LP_WRAPPERS_DIR)/$*/lp
	sed -E '/u_write_gate/,/\);/s/\.enable(\s*)\(wr_en\)/.enable\1($(LP_WRAPPER_WRITE_ENABLE))/' \
		$(LP_SRC)/rtl/$*.sv > $(LP_WRAPPERS_DIR)/$*/lp/$*.sv
	sed -n '/u_write_gate/,/);/p' $(LP_WRAPPERS_DIR)/$*/lp/$*.sv | grep -Eq '\.enable\s*\($(LP_WRAPPER_WRITE_ENABLE)\)'
	$(GATESYN) ref --top $*_check $(LP_EQUIV_CELL_LIBS:%=--lib %) --ignore-assertions \
		--findings $(LP_WRAPPERS_DIR)/$*/findings.txt -o $(LP_WRAPPERS_DIR)/$*/reference.v \
		eco/lp/equiv/$*_check.sv $(METAL_SRC)/rtl/$*.sv $(METAL_SRC)/rtl/models/$(call lp_wrapper_model,$*).v \
		> $(LP_WRAPPERS_DIR)/$*/reference.log 2>&1 || (tail -20 $(LP_WRAPPERS_DIR)/$*/reference.log; exit 1)
	$(GATESYN) --top $*_check $(LP_EQUIV_CELL_LIBS:%=--lib %) --threads $(LP_EQUIV_THREADS) --same-polarity \
		--stages $(LP_WRAPPERS_DIR)/$*/lp/stages -o $(LP_WRAPPERS_DIR)/$*/lp/netlist.v \
		eco/lp/equiv/$*_check.sv $(LP_WRAPPERS_DIR)/$*/lp/$*.sv $(LP_SRC)/rtl/port_clock_gate.sv \
		$(LP_SRC)/rtl/models/$(call lp_wrapper_model,$*).v > $(LP_WRAPPERS_DIR)/$*/lp/synth.log 2>&1 \
		|| (tail -20 $(LP_WRAPPERS_DIR)/$*/lp/synth.log; exit 1)
	$(GATESYN) ref --top $*_check $(LP_EQUIV_CELL_LIBS:%=--lib %) --ignore-assertions \
		--findings $(LP_WRAPPERS_DIR)/$*/lp/findings.txt -o $(LP_WRAPPERS_DIR)/$*/lp/reference.v \
		eco/lp/equiv/$*_check.sv $(LP_WRAPPERS_DIR)/$*/lp/$*.sv $(LP_SRC)/rtl/port_clock_gate.sv \
		$(LP_SRC)/rtl/models/$(call lp_wrapper_model,$*).v > $(LP_WRAPPERS_DIR)/$*/lp/reference.log 2>&1 \
		|| (tail -20 $(LP_WRAPPERS_DIR)/$*/lp/reference.log; exit 1)
	$(call lp_equiv_job,$(LP_WRAPPERS_DIR),$*/lp,'$*/lp/reference.v','$*/lp/netlist.v',$*_check,'clk', \
		$(LP_WRAPPER_CONSTANTS),$(LP_WRAPPERS_DIR)/$*/lp/stages,$(LP_EQUIV_CELL_LIBS))
	$(call lp_equiv_run,$(LP_WRAPPERS_DIR),$*/lp,equivalence of the synthesis of the gated $* with its RTL)
	$(call lp_equiv_job,$(LP_WRAPPERS_DIR),$*,'$*/reference.v','$*/lp/netlist.v',$*_check,'clk', \
		$(LP_WRAPPER_CONSTANTS),$(LP_WRAPPERS_DIR)/$*/lp/stages,$(LP_EQUIV_CELL_LIBS))
	$(call lp_equiv_run,$(LP_WRAPPERS_DIR),$*,equivalence of the gated $* with the ungated one)
