# equivalence proofs of the spare and metal revisions
# As for the veto revision, each proof gets its files one by one and takes
# the netlists as made (-o), so that no prerequisite leads back to the base.
.PHONY: spare-equiv spare-equiv-netlist metal-equiv metal-equiv-off

# the spare revision's netlist against the veto revision's RTL
SPARE_EQUIV_VARS = RTL_DIR=$(VETO_SRC)/rtl RTL_KEY=$(SPARE_DIR)/rtl.key EQUIV_DIR=$(SPARE_DIR)/equiv \
	EQUIV_STAGES=$(VETO_DIR)/synth/stages EQUIV_FINAL_NETLIST=$(SPARE_RESULTS)/6_final.v

# The copy of the netlist is made anew, because -o leaves it as it was.
spare-equiv: $(VETO_SRC_DONE) $(SPARE_RESULTS)/6_final.v
	rm -f $(SPARE_DIR)/equiv/final/netlist.v
	$(MAKE) --no-print-directory equiv $(SPARE_EQUIV_VARS) -o $(SPARE_RESULTS)/6_final.v

# the metal round's netlist against the patched RTL
METAL_EQUIV_VARS = RTL_DIR=$(METAL_SRC)/rtl RTL_KEY=$(METAL_LAYOUT_ROOT)/rtl.key EQUIV_DIR=$(METAL_LAYOUT_ROOT)/equiv \
	EQUIV_STAGES=$(METAL_LAYOUT_ROOT)/synth/stages EQUIV_FINAL_NETLIST=$(METAL_RESULTS)/6_final.v

metal-equiv: $(METAL_SRC_DONE) metal-synth $(METAL_RESULTS)/6_final.v
	rm -f $(METAL_LAYOUT_ROOT)/equiv/final/netlist.v
	$(MAKE) --no-print-directory equiv $(METAL_EQUIV_VARS) -o $(METAL_RESULTS)/6_final.v

# The metal round's netlist with its four VETO registers held at 0 against a
# synthesis of the veto revision's RTL with the same registers held at 0,
# whose copy here reads revision 3, so that the ID read is left out. Both
# sides lose their scan outputs, and registers are matched as settled.
# METAL_HELD_VALUE=1 holds the metal netlist's registers at 1, which must
# fail.
METAL_HELD_VALUE ?= 0
METAL_OFF_DIR = $(METAL_LAYOUT_ROOT)/equiv_off
METAL_OFF_RTL = $(METAL_OFF_DIR)/rtl

metal-equiv-off: ECO_EQUIV_DIR = $(METAL_OFF_DIR)/proof
metal-equiv-off: ECO_EQUIV_NAME = off
metal-equiv-off: ECO_EQUIV_THREADS = 4
metal-equiv-off: ECO_EQUIV_MATCH = mode: settled
metal-equiv-off: $(VETO_SRC_DONE) $(METAL_RESULTS)/6_final.v
	rm -rf $(METAL_OFF_DIR)
	mkdir -p $(METAL_OFF_RTL)
	cp -r $(VETO_SRC)/rtl/. $(METAL_OFF_RTL)/
	sed -i "s/8'(TESTERS), 8'h02}/8'(TESTERS), 8'h03}/" $(METAL_OFF_RTL)/apb_regs.sv
	grep -q "8'(TESTERS), 8'h03}" $(METAL_OFF_RTL)/apb_regs.sv
	$(MAKE) --no-print-directory synth BUILD_DIR=$(METAL_OFF_DIR) RTL_DIR=$(METAL_OFF_RTL)
	$(PYTHON) eco/veto/hold_registers.py --netlist $(METAL_OFF_DIR)/synth/$(DESIGN).v --value 0 \
		--registers $(foreach name,$(VETO_REGISTERS),'$(name)') --out $(METAL_OFF_DIR)/golden.v
	$(PYTHON) eco/veto/hold_registers.py --netlist $(METAL_RESULTS)/6_final.v --value $(METAL_HELD_VALUE) \
		--registers $(foreach name,$(VETO_REGISTERS),'$(name)') --out $(METAL_OFF_DIR)/candidate.v
	for file in golden candidate; do \
		for port in $(EQUIV_SCAN_OUTPUTS); do \
			sed -i -E -e "/^module /,/\);/{/^\s*$$port,\s*\$$/d; s/,\s*$$port\)/)/}" \
				-e "s/^(\s*)output\s+(\[[0-9]+:[0-9]+\]\s*)?$$port;/\1wire \2$$port;/" $(METAL_OFF_DIR)/$$file.v; \
			! grep -Eq "^\s*output\s.*\b$$port;" $(METAL_OFF_DIR)/$$file.v || exit 1; \
		done; \
	done
	$(call eco_equiv,$(METAL_OFF_DIR)/golden.v,$(METAL_OFF_DIR)/candidate.v)

# the spare revision's netlist against the veto revision's
# The spare flip-flops have no partner and reach only scan inputs, which the
# strict pairing leaves undecided, so registers are matched as settled.
spare-equiv-netlist: ECO_EQUIV_DIR = $(SPARE_DIR)/equiv_netlist
spare-equiv-netlist: ECO_EQUIV_NAME = spare
spare-equiv-netlist: ECO_EQUIV_THREADS = 4
spare-equiv-netlist: ECO_EQUIV_MATCH = mode: settled
spare-equiv-netlist: $(VETO_RESULTS)/6_final.v $(SPARE_RESULTS)/6_final.v
	$(call eco_equiv,$(VETO_RESULTS)/6_final.v,$(SPARE_RESULTS)/6_final.v)
