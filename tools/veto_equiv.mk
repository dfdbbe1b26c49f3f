# equivalence proofs of the veto revision
# veto-equiv proves the round's netlist equal to the patched RTL, and
# veto-equiv-synth the synthesis of the patched RTL, both with the proofs of
# the base revision run on the patched copy.
.PHONY: veto-equiv veto-equiv-synth veto-equiv-off

# The proofs get the veto revision's files one by one, and the netlists are
# taken as made (-o), because with the patched RTL a prerequisite leading back
# to the base's synthesis would rebuild the base from the patched RTL.
VETO_EQUIV_VARS = RTL_DIR=$(VETO_SRC)/rtl RTL_KEY=$(VETO_DIR)/rtl.key EQUIV_DIR=$(VETO_DIR)/equiv \
	EQUIV_SYNTH_NETLIST=$(VETO_SYNTH_NETLIST) EQUIV_STAGES=$(VETO_DIR)/synth/stages \
	EQUIV_FINAL_NETLIST=$(VETO_RESULTS)/6_final.v

veto-equiv: $(VETO_SRC_DONE) $(VETO_RESULTS)/6_final.v
	$(MAKE) --no-print-directory equiv $(VETO_EQUIV_VARS) -o $(VETO_RESULTS)/6_final.v

veto-equiv-synth: $(VETO_SRC_DONE) veto-synth
	$(MAKE) --no-print-directory equiv-synth $(VETO_EQUIV_VARS) -o $(VETO_SYNTH_NETLIST)

# The veto revision with its four VETO registers held at 0 against the frozen
# RTL. The ID read is left out by giving the frozen RTL's copy revision 2.
# VETO_HELD_VALUE=1 holds the registers at 1, which must fail.
VETO_HELD_VALUE ?= 0
VETO_OFF_DIR = $(VETO_DIR)/equiv/off
VETO_OFF_RTL = $(VETO_OFF_DIR)/rtl

veto-equiv-off: veto-synth
	rm -rf $(VETO_OFF_DIR)
	mkdir -p $(VETO_OFF_RTL)
	cp $(RTL_FILES) $(VETO_OFF_RTL)/
	sed -i "s/8'(TESTERS), 8'h01}/8'(TESTERS), 8'h02}/" $(VETO_OFF_RTL)/apb_regs.sv
	grep -q "8'(TESTERS), 8'h02}" $(VETO_OFF_RTL)/apb_regs.sv
	$(GATESYN) ref --top $(DESIGN) $(EQUIV_LIBS:%=--lib %) --ignore-assertions \
		--findings $(VETO_OFF_DIR)/findings.txt -o $(VETO_OFF_DIR)/reference.v \
		$(addprefix $(VETO_OFF_RTL)/,$(notdir $(RTL_FILES))) > $(VETO_OFF_DIR)/reference.log 2>&1 \
		|| (tail -20 $(VETO_OFF_DIR)/reference.log; exit 1)
	$(PYTHON) eco/veto/hold_registers.py --netlist $(VETO_SYNTH_NETLIST) --value $(VETO_HELD_VALUE) \
		--registers $(foreach name,$(VETO_REGISTERS),'$(name)') --out $(VETO_OFF_DIR)/netlist.v
	$(MAKE) --no-print-directory veto-equiv-off-run EQUIV_DIR=$(VETO_DIR)/equiv EQUIV_STAGES=$(VETO_DIR)/synth/stages

veto-equiv-off-run:
	$(call equiv_job,off,)
	$(call equiv_run,off)
