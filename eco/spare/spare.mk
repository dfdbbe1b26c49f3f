# spare revision
# The veto revision's routed database with spare groups in fill sites. Its
# function, RTL and benches are the veto revision's.
SPARE_DIR = build/spare
SPARE_FROM = $(VETO_RESULTS)
SPARE_START = $(SPARE_DIR)/start
SPARE_START_FILES = $(foreach ext,odb def v sdc spef,$(SPARE_START)/$(DESIGN).$(ext))

# start, as frozen
# The stage starts from this copy of the veto revision's final database, made
# before the stage and never written by it.
$(SPARE_START)/$(DESIGN).%: $(SPARE_FROM)/6_final.%
	mkdir -p $(@D)
	cp $< $@

$(SPARE_START)/$(DESIGN).sdc: $(SPARE_FROM)/6_1_fill.sdc
	mkdir -p $(@D)
	cp $< $@

.PHONY: spare-start spare spare-report spare-floorplan spare-checks signoff-spare spare-picture

spare-start: $(SPARE_START_FILES)

# group contents and size
# The gates are the kinds that the timing and veto rounds placed (inverter,
# buffer, NAND, NOR, AND, OR, OAI22, OA21), and an XOR for a late change of
# polarity or compare, in the fast threshold voltage, with one scan
# flip-flop and a tie cell.
SPARE_GATES = INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AND2x2_ASAP7_75t_L \
	OR2x2_ASAP7_75t_L OAI22x1_ASAP7_75t_L OA21x2_ASAP7_75t_L XOR2x1_ASAP7_75t_L
SPARE_FLOP = SDFHx1_ASAP7_75t_R
SPARE_TIE = TIELOx1_ASAP7_75t_R
SPARE_UNIT_CELLS = 100
SPARE_LAUNCH_SLACK_PS = 30
SPARE_UTILIZATION = 0.630
SPARE_CLEARANCE = 2.0
SPARE_CHANNEL = 12.0
# The count is fixed, because the veto database can fill the core beyond
# SPARE_UTILIZATION by itself. Empty: sized from SPARE_UTILIZATION.
SPARE_GROUPS = 48

# stage
SPARE_THREADS ?= 4
SPARE_LAYOUT_DIR = $(abspath $(SPARE_DIR))/layout
SPARE_RESULTS = $(SPARE_LAYOUT_DIR)/results/asap7/$(DESIGN)/spare
SPARE_KEYS = $(SPARE_DIR)/keys
SPARE_LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(LAYOUT_COPY)/flow/config.mk WORK_HOME=$(SPARE_LAYOUT_DIR) FLOW_VARIANT=spare \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(SPARE_THREADS) DONT_USE_CELLS="$(DONT_USE)" \
	ASAP7_USE_VT="$(VT_LIST)" FLOW_SDC=$(LAYOUT_COPY)/$(FUNC_SDC) PROJECT_DIR=$(CURDIR) \
	CLK_PERIOD_PS=$(ECO_PERIOD_PS) CLK_UNCERTAINTY_PERIOD_PS=$(CLK_PERIOD_PS)
SPARE_SETTINGS = "$(ECO_PERIOD_PS) $(SPARE_THREADS)" "$(SPARE_GATES) $(SPARE_FLOP) $(SPARE_TIE)" \
	"$(SPARE_UTILIZATION) $(SPARE_CLEARANCE) $(SPARE_CHANNEL) $(SPARE_UNIT_CELLS) $(SPARE_LAUNCH_SLACK_PS)" "$(VT_LIST)" "$(DONT_USE)" \
	"$(SPARE_GROUPS)"

$(SPARE_KEYS)/stage.key: layout-copy $(SPARE_START_FILES) FORCE
	@$(STAGE_KEY) key $@ --clear '$(SPARE_RESULTS)/spare.*' '$(SPARE_RESULTS)/spare_*' '$(SPARE_RESULTS)/6_*' \
		--files $(SPARE_START_FILES) eco/spare/place.tcl eco/route_held.tcl eco/splice_routes.py \
		eco/finish_held.tcl eco/report_extracted.tcl $(FLOORPLAN_FILES) $(PLACE_FILES) $(CTS_FILES) \
		$(FINISH_FILES) --values $(SPARE_SETTINGS)

# The groups are placed and connected with the changed nets unrouted, those
# nets are routed with every other net held, and their wiring is put back
# into the patched database.
SPARE_HELD = HELD_NETS=$(SPARE_RESULTS)/spare_nets.txt ECO_STEM=spare

$(SPARE_RESULTS)/spare.odb: $(SPARE_KEYS)/stage.key
	$(SPARE_LAYOUT) run RUN_SCRIPT=$(CURDIR)/eco/spare/place.tcl RUN_LOG_NAME_STEM=spare ECO_STEM=spare \
		SPARE_INPUT=$(abspath $(SPARE_START))/$(DESIGN).odb SPARE_OUTPUT=$(SPARE_RESULTS)/spare_patched.def \
		SPARE_GATES="$(SPARE_GATES)" SPARE_FLOP=$(SPARE_FLOP) SPARE_TIE=$(SPARE_TIE) \
		SPARE_UTILIZATION=$(SPARE_UTILIZATION) SPARE_UNIT_CELLS=$(SPARE_UNIT_CELLS) SPARE_LAUNCH_SLACK_PS=$(SPARE_LAUNCH_SLACK_PS) SPARE_CLEARANCE=$(SPARE_CLEARANCE) SPARE_CHANNEL=$(SPARE_CHANNEL) \
		SPARE_GROUPS="$(SPARE_GROUPS)"
	$(SPARE_LAYOUT) run RUN_SCRIPT=$(CURDIR)/eco/route_held.tcl RUN_LOG_NAME_STEM=spare_route $(SPARE_HELD) \
		HELD_DEF_IN=$(SPARE_RESULTS)/spare_patched.def HELD_DEF_OUT=$(SPARE_RESULTS)/spare_routed.def
	$(PYTHON) eco/splice_routes.py --patched $(SPARE_RESULTS)/spare_patched.def \
		--routed $(SPARE_RESULTS)/spare_routed.def --nets $(SPARE_RESULTS)/spare_nets.txt \
		--out $(SPARE_RESULTS)/spare_spliced.def
	$(SPARE_LAYOUT) run RUN_SCRIPT=$(CURDIR)/eco/finish_held.tcl RUN_LOG_NAME_STEM=spare_finish $(SPARE_HELD) \
		HELD_DEF_IN=$(SPARE_RESULTS)/spare_spliced.def HELD_SDC=$(abspath $(SPARE_START))/$(DESIGN).sdc HELD_OUTPUT=$@

# final database, report and GDS, as in the rounds
$(SPARE_RESULTS)/6_1_fill.odb: $(SPARE_RESULTS)/spare.odb
	cp $< $@
	cp $(<:.odb=.sdc) $(@:.odb=.sdc)

$(foreach ext,odb def v spef,$(SPARE_RESULTS)/6_final.$(ext)) &: $(SPARE_RESULTS)/6_1_fill.odb
	$(SPARE_LAYOUT) do-6_report

$(SPARE_RESULTS)/6_final.gds: $(SPARE_RESULTS)/6_final.def
	$(SPARE_LAYOUT) do-gds

spare: spare-start $(SPARE_RESULTS)/6_final.gds

# spares by master and unit, their area and reach, and the wiring of every
# net that the stage did not change
spare-report: $(SPARE_RESULTS)/6_final.def
	$(PYTHON) eco/spare/report.py --start $(SPARE_START)/$(DESIGN).def --final $(SPARE_RESULTS)/6_final.def \
		--lef $(CELL_LEFS) --changed $(SPARE_RESULTS)/spare_nets.txt
	$(PYTHON) eco/wires_held.py --start $(SPARE_START)/$(DESIGN).def --final $(SPARE_RESULTS)/6_final.def \
		--changed $(SPARE_RESULTS)/spare_nets.txt

FLOORPLAN_CHECK_ARGS ?=

spare-floorplan: $(SPARE_RESULTS)/6_final.def
	$(PYTHON) flow/check_floorplan.py --def $(SPARE_RESULTS)/6_final.def --lef $(CELL_LEFS) \
		--config flow/config.mk --reset-registers $(RESET_REGISTERS) $(FLOORPLAN_CHECK_ARGS)

# own checks on the spare database, with the veto revision's benches
spare-checks: $(VETO_SRC_DONE) $(SPARE_RESULTS)/6_final.def
	$(MAKE) --no-print-directory checks RESULTS=$(SPARE_RESULTS) CHECKS_DIR=$(SPARE_DIR)/checks \
		RTL_DIR=$(VETO_SRC)/rtl XPROP_BENCH="$(VETO_SRC)/tb/apb_master.sv $(VETO_SRC)/tb/xprop_tb.sv" \
		CLK_PERIOD_PS=$(ECO_PERIOD_PS) CLK_UNCERTAINTY_PERIOD_PS=$(CLK_PERIOD_PS)

signoff-spare: spare $(VETO_SRC_DONE) $(ECO_CASES)
	signoff run signoff/dtt_sector_spare.toml $(SIGNOFF_FLAGS)

# picture of the spare revision, groups marked
spare-picture: $(SPARE_RESULTS)/6_final.def scripts/layout_picture.py
	$(PYTHON) scripts/layout_picture.py --def $< --macros $(MACROS) \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) \
		--out doc/layout_spare.png > $(SPARE_DIR)/picture.log 2>&1 || (tail -5 $(SPARE_DIR)/picture.log; exit 1)
