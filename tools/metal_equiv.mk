# equivalence proofs of the spare and metal revisions
# As for the veto revision, each proof gets its files one by one and takes
# the netlists as made (-o), so that no prerequisite leads back to the base.
.PHONY: spare-equiv spare-equiv-netlist metal-equiv metal-equiv-off

# the spare revision's netlist against the veto revision's RTL
SPARE_EQUIV_VARS = RTL_DIR=$(VETO_SRC)/rtl RTL_KEY=$(SPARE_DIR)/rtl.key EQUIV_DIR=$(SPARE_DIR)/equiv \
	EQUIV_STAGES=$(VETO_DIR)/synth/stages EQUIV_FINAL_NETLIST=$(SPARE_RESULTS)/6_final.v

spare-equiv: $(VETO_SRC_DONE) $(SPARE_RESULTS)/6_final.v
	$(MAKE) --no-print-directory equiv $(SPARE_EQUIV_VARS) -o $(SPARE_RESULTS)/6_final.v

# the metal round's netlist against the patched RTL
METAL_EQUIV_VARS = RTL_DIR=$(METAL_SRC)/rtl RTL_KEY=$(METAL_LAYOUT_ROOT)/rtl.key EQUIV_DIR=$(METAL_LAYOUT_ROOT)/equiv \
	EQUIV_STAGES=$(METAL_LAYOUT_ROOT)/synth/stages EQUIV_FINAL_NETLIST=$(METAL_RESULTS)/6_final.v

metal-equiv: $(METAL_SRC_DONE) metal-synth $(METAL_RESULTS)/6_final.v
	$(MAKE) --no-print-directory equiv $(METAL_EQUIV_VARS) -o $(METAL_RESULTS)/6_final.v

# The metal round's netlist with its four VETO registers held at 0 against
# the veto revision's RTL, whose copy here reads revision 3, so that the ID
# read is left out. METAL_HELD_VALUE=1 holds the registers at 1, which must
# fail.
METAL_HELD_VALUE ?= 0
METAL_OFF_DIR = $(METAL_LAYOUT_ROOT)/equiv_off
METAL_OFF_RTL = $(METAL_OFF_DIR)/rtl

metal-equiv-off: $(VETO_SRC_DONE) metal-synth $(METAL_RESULTS)/6_final.v
	rm -rf $(METAL_OFF_DIR)
	mkdir -p $(METAL_OFF_RTL)
	cp -r $(VETO_SRC)/rtl/. $(METAL_OFF_RTL)/
	sed -i "s/8'(TESTERS), 8'h02}/8'(TESTERS), 8'h03}/" $(METAL_OFF_RTL)/apb_regs.sv
	grep -q "8'(TESTERS), 8'h03}" $(METAL_OFF_RTL)/apb_regs.sv
	$(PYTHON) eco/veto/hold_registers.py --netlist $(METAL_RESULTS)/6_final.v --value $(METAL_HELD_VALUE) \
		--registers $(foreach name,$(VETO_REGISTERS),'$(name)') --out $(METAL_OFF_DIR)/held.v
	$(MAKE) --no-print-directory equiv RTL_DIR=$(METAL_OFF_RTL) RTL_KEY=$(METAL_OFF_DIR)/rtl.key \
		EQUIV_DIR=$(METAL_OFF_DIR) EQUIV_STAGES=$(METAL_LAYOUT_ROOT)/synth/stages \
		EQUIV_FINAL_NETLIST=$(METAL_OFF_DIR)/held.v -o $(METAL_OFF_DIR)/held.v

# the spare revision's netlist against the veto revision's
# The spare flip-flops have no partner and reach only scan inputs, which the
# strict pairing leaves undecided, so registers are matched as settled.
spare-equiv-netlist: ECO_EQUIV_DIR = $(SPARE_DIR)/equiv_netlist
spare-equiv-netlist: ECO_EQUIV_NAME = spare
spare-equiv-netlist: ECO_EQUIV_THREADS = 4
spare-equiv-netlist: ECO_EQUIV_MATCH = mode: settled
spare-equiv-netlist: $(VETO_RESULTS)/6_final.v $(SPARE_RESULTS)/6_final.v
	$(call eco_equiv,$(VETO_RESULTS)/6_final.v,$(SPARE_RESULTS)/6_final.v)
