# lp revision: spare cells, own checks, sign-off and hand-off views
# The spare stage of the spare revision runs on the lp revision's routed
# database, with the released set of groups, so that a later fix can again be
# made in the metal and via layers.
LP_SPARE_DIR = $(LP_DIR)/spare
LP_SPARE_RESULTS = $(abspath $(LP_SPARE_DIR))/layout/results/asap7/$(DESIGN)/spare
LP_SPARE_GROUPS = 48
LP_SPARE = $(MAKE) --no-print-directory SPARE_DIR=$(LP_SPARE_DIR) SPARE_FROM=$(LP_RESULTS) \
	SPARE_GROUPS=$(LP_SPARE_GROUPS) RESET_REGISTERS=$(LP_LAYOUT_DIR)/floorplan/reset_registers.txt
LP_CELLS_LIMIT_MW = 28.0

.PHONY: lp-spare lp-spare-report lp-floorplan-check lp-final-checks signoff-lp lp-power-cells lp-views lp-views-check \
	lp-picture

lp-spare: lp-final
	$(LP_SPARE) spare

lp-spare-report: lp-spare
	$(LP_SPARE) spare-report

lp-floorplan-check: lp-spare
	$(LP_SPARE) spare-floorplan

# own checks on the database with spares, with the lp benches and models
lp-final-checks: $(LP_SRC_DONE) lp-spare
	$(MAKE) --no-print-directory checks RESULTS=$(LP_SPARE_RESULTS) CHECKS_DIR=$(LP_DIR)/checks \
		RTL_DIR=$(LP_SRC)/rtl XPROP_BENCH="$(LP_SRC)/tb/apb_master.sv $(LP_SRC)/tb/xprop_tb.sv" \
		CLK_PERIOD_PS=$(ECO_PERIOD_PS) CLK_UNCERTAINTY_PERIOD_PS=$(CLK_PERIOD_PS)

signoff-lp: lp-spare lp-synth $(LP_SRC_DONE) $(ECO_CASES)
	signoff run signoff/dtt_sector_lp.toml $(SIGNOFF_FLAGS)

# standard cells without the register files, from the sign-off's power check
lp-power-cells:
	$(PYTHON) scripts/power_split.py --macros $(subst $(eval) ,$(comma),$(MACROS)) \
		--max-cells-mw $(LP_CELLS_LIMIT_MW) build/signoff/dtt_sector_lp/power

# hand-off views of the database with spares
LP_VIEWS_DIR = $(abspath $(LP_DIR))/handoff
$(eval $(call revision_views,$(LP_VIEWS_DIR),$(LP_SPARE_RESULTS),$(ECO_PERIOD_PS)))

lp-views: $(addprefix $(LP_VIEWS_DIR)/,$(VIEW_FILES))

lp-views-check:
	$(call check_port_arcs,$(LP_VIEWS_DIR),$(LP_SPARE_RESULTS),$(ECO_PERIOD_PS))

# picture with the clock gates marked
lp-picture: $(LP_SPARE_RESULTS)/6_final.def scripts/layout_picture.py
	$(PYTHON) scripts/layout_picture.py --def $< --macros $(MACROS) --mark-gates \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) \
		--out doc/layout_lp.png > $(LP_DIR)/picture.log 2>&1 || (tail -5 $(LP_DIR)/picture.log; exit 1)
