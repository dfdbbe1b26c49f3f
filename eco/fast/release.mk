# fast revision: spare cells, own checks, sign-off and hand-off views
# The spare stage runs with the released set of groups on the fast routed
# database, at the fast period.
FAST_SPARE_DIR = $(FAST_DIR)/spare
FAST_CHECKS_DIR = $(FAST_DIR)/checks
FAST_SIGNOFF_NAME = dtt_sector_fast
FAST_PICTURE = doc/layout_fast.png
FAST_SPARE_RESULTS = $(abspath $(FAST_SPARE_DIR))/layout/results/asap7/$(DESIGN)/spare
FAST_SPARE = $(MAKE) --no-print-directory SPARE_DIR=$(FAST_SPARE_DIR) SPARE_FROM=$(FAST_RESULTS) \
	SPARE_GROUPS=$(LP_SPARE_GROUPS) ECO_PERIOD_PS=$(FAST_PERIOD_PS) \
	RESET_REGISTERS=$(FAST_LAYOUT_DIR)/floorplan/reset_registers.txt

.PHONY: fast-spare fast-spare-report fast-floorplan-check fast-final-checks signoff-fast fast-power-cells \
	fast-views fast-views-check fast-picture

fast-spare: fast-final
	$(FAST_SPARE) spare

fast-spare-report: fast-spare
	$(FAST_SPARE) spare-report

fast-floorplan-check: fast-spare
	$(FAST_SPARE) spare-floorplan

# own checks on the database with spares, with the fast benches and models
fast-final-checks: $(FAST_SRC_DONE) fast-spare
	$(MAKE) --no-print-directory checks RESULTS=$(FAST_SPARE_RESULTS) CHECKS_DIR=$(FAST_CHECKS_DIR) \
		RTL_DIR=$(FAST_SRC)/rtl XPROP_BENCH="$(FAST_SRC)/tb/apb_master.sv $(FAST_SRC)/tb/xprop_tb.sv" \
		CLK_PERIOD_PS=$(FAST_PERIOD_PS) CLK_UNCERTAINTY_PERIOD_PS=$(CLK_PERIOD_PS)

signoff-fast: fast-spare fast-synth $(FAST_SRC_DONE) $(FAST_WORKLOAD) | $(FAST_CASES)
	signoff run signoff/$(FAST_SIGNOFF_NAME).toml $(SIGNOFF_FLAGS)

# standard cells without the register files, from the sign-off's power check
fast-power-cells:
	$(PYTHON) scripts/power_split.py --macros $(subst $(eval) ,$(comma),$(MACROS)) \
		--max-cells-mw $(LP_CELLS_LIMIT_MW) build/signoff/$(FAST_SIGNOFF_NAME)/power

# hand-off views of the database with spares
FAST_VIEWS_DIR = $(abspath $(FAST_DIR))/handoff
$(eval $(call revision_views,$(FAST_VIEWS_DIR),$(FAST_SPARE_RESULTS),$(FAST_PERIOD_PS)))

fast-views: $(addprefix $(FAST_VIEWS_DIR)/,$(VIEW_FILES))

fast-views-check:
	$(call check_port_arcs,$(FAST_VIEWS_DIR),$(FAST_SPARE_RESULTS),$(FAST_PERIOD_PS))

# picture with the clock gates marked
fast-picture: $(FAST_SPARE_RESULTS)/6_final.def scripts/layout_picture.py
	$(PYTHON) scripts/layout_picture.py --def $< --macros $(MACROS) --mark-gates \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) \
		--out $(FAST_PICTURE) > $(FAST_SPARE_DIR)/picture.log 2>&1 || (tail -5 $(FAST_SPARE_DIR)/picture.log; exit 1)
