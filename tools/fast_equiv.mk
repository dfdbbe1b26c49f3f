# equivalence of the fast RTL with the lp RTL
# The fast RTL built with the largest frame length at 34 must be the lp RTL.
# The candidate must be a netlist, so the 34-clock build is synthesized with
# gatesyn and that netlist is first proved against its own RTL. The job and
# run are those of the lp proofs, with the library's clock gates read as
# enables. Nothing is boxed beyond the register-file macros, which are the
# same cells behind the same gates on both sides, and no input is held.
# FAST_EQUIV_SRC=build/fast/src proves the build at 35 clocks, which must
# fail.
.PHONY: fast-equiv-lp

FAST_EQUIV_DIR = $(FAST_DIR)/equiv
FAST_EQUIV_SRC ?= $(FAST34_SRC)
FAST_EQUIV_THREADS ?= 4

fast-equiv-lp: $(FAST_EQUIV_SRC)/patched $(LP_SRC_DONE)
	rm -rf $(FAST_EQUIV_DIR)
	mkdir -p $(FAST_EQUIV_DIR)/lp $(FAST_EQUIV_DIR)/fast $(FAST_EQUIV_DIR)/synth_proof $(FAST_EQUIV_DIR)/proof
	@echo "candidate $(FAST_EQUIV_SRC)/rtl:" $$(grep -h 'FRAME_MAX =' $(FAST_EQUIV_SRC)/rtl/dtt_pkg.sv)
	$(GATESYN) ref --top $(DESIGN) $(EQUIV_LIBS:%=--lib %) --ignore-assertions \
		--findings $(FAST_EQUIV_DIR)/lp/findings.txt -o $(FAST_EQUIV_DIR)/lp/reference.v \
		$(call lp_rtl_files,$(LP_SRC)/rtl) > $(FAST_EQUIV_DIR)/lp/reference.log 2>&1 \
		|| (tail -20 $(FAST_EQUIV_DIR)/lp/reference.log; exit 1)
	$(GATESYN) ref --top $(DESIGN) $(EQUIV_LIBS:%=--lib %) --ignore-assertions \
		--findings $(FAST_EQUIV_DIR)/fast/findings.txt -o $(FAST_EQUIV_DIR)/fast/reference.v \
		$(call lp_rtl_files,$(FAST_EQUIV_SRC)/rtl) > $(FAST_EQUIV_DIR)/fast/reference.log 2>&1 \
		|| (tail -20 $(FAST_EQUIV_DIR)/fast/reference.log; exit 1)
	$(GATESYN) --top $(DESIGN) $(EQUIV_LIBS:%=--lib %) --threads $(FAST_EQUIV_THREADS) --same-polarity \
		--stages $(FAST_EQUIV_DIR)/fast/stages -o $(FAST_EQUIV_DIR)/fast/netlist.v \
		$(call lp_rtl_files,$(FAST_EQUIV_SRC)/rtl) > $(FAST_EQUIV_DIR)/fast/synth.log 2>&1 \
		|| (tail -20 $(FAST_EQUIV_DIR)/fast/synth.log; exit 1)
	$(call lp_equiv_job,$(FAST_EQUIV_DIR),synth_proof,['fast/reference.v'$(comma) 'fast/reference.v.boxes'], \
		['fast/netlist.v'$(comma) 'fast/reference.v.boxes'],$(DESIGN),'clk'$(comma) 'pclk',{}, \
		$(FAST_EQUIV_DIR)/fast/stages,$(EQUIV_LIBS))
	$(call lp_equiv_run,$(FAST_EQUIV_DIR),synth_proof,equivalence of the synthesis with the fast RTL)
	$(call lp_equiv_job,$(FAST_EQUIV_DIR),proof,['lp/reference.v'$(comma) 'lp/reference.v.boxes'], \
		['fast/netlist.v'$(comma) 'fast/reference.v.boxes'],$(DESIGN),'clk'$(comma) 'pclk',{}, \
		$(FAST_EQUIV_DIR)/fast/stages,$(EQUIV_LIBS))
	$(call lp_equiv_run,$(FAST_EQUIV_DIR),proof,equivalence of the fast RTL with the lp RTL)

# the fast revision's final netlist against the fast RTL
# The netlist with spare cells is proved by default, as for the lp revision.
.PHONY: fast-equiv

FAST_EQUIV_NETLIST ?= $(FAST_SPARE_RESULTS)/6_final.v
FAST_EQUIV_FINAL_DIR ?= $(FAST_DIR)/equiv_final
FAST_EQUIV_VARS = RTL_DIR=$(FAST_SRC)/rtl RTL_KEY=$(FAST_DIR)/rtl.key EQUIV_DIR=$(FAST_EQUIV_FINAL_DIR) \
	EQUIV_STAGES=$(FAST_PNR_DIR)/synth/stages EQUIV_FINAL_NETLIST=$(FAST_EQUIV_NETLIST) \
	EQUIV_THREADS=$(FAST_EQUIV_THREADS)

fast-equiv: $(FAST_SRC_DONE) $(FAST_EQUIV_NETLIST)
	rm -f $(FAST_EQUIV_FINAL_DIR)/final/netlist.v
	$(MAKE) --no-print-directory equiv $(FAST_EQUIV_VARS) -o $(FAST_EQUIV_NETLIST)
