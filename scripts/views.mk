.PHONY: views eco-views veto-views spare-views metal-views views-check eco-views-check veto-views-check \
	spare-views-check metal-views-check

# hand-off views
VIEWS_DIR = $(abspath $(BUILD_DIR))/views
ECO_VIEWS_DIR = $(ECO_DIR)/views
VETO_VIEWS_DIR = $(abspath $(VETO_DIR))/views
SPARE_VIEWS_DIR = $(abspath $(SPARE_DIR))/views
METAL_VIEWS_DIR = $(abspath $(METAL_LAYOUT_ROOT))/views
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift
VIEW_THREADS ?= 4
LAYOUT_VIEWS = $(DESIGN).lef \
	$(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib $(DESIGN)_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(mode)_$(corner).sdc))
VIEW_FILES = $(DESIGN).gds $(DESIGN).def $(DESIGN).v $(LAYOUT_VIEWS)
VIEW_SCRIPTS = flow/views.tcl flow/abstract.tcl flow/clock_arrival.tcl flow/corner_libraries.tcl flow/handoff_sdc.py

# The model's port arcs may differ from the routed block's own timing of them
# by VIEW_ARC_BOUND_PS. An error at a halo port counts in full against the
# link's hold at the chip, where the ECO revision keeps 5 ps of hold margin,
# and the interpolation in the model's tables accounts for less than 1 ps.
VIEW_ARC_BOUND_PS = 2

# layout sessions: results, views folder, script, settings, log name
layout_session = RESULTS_DIR=$(1) VIEWS_DIR=$(2) PLATFORM_DIR=$(PLATFORM_DIR) $(4) \
	$(PNR_EXE) -exit -threads $(VIEW_THREADS) $(3) > $(2)/logs/$(5).log 2>&1 \
	|| { tail -20 $(2)/logs/$(5).log; echo "FAIL $(5): see $(2)/logs/$(5).log"; exit 1; }

# Each corner's model is written in a session of its own, with that corner's
# libraries alone, so that no other corner's delays can reach it. The hand-off
# constraints of each mode and corner take the clock arrivals of that corner,
# measured with the mode's own constraints.
# arguments: views folder, routed results, clk period
define revision_views
$(addprefix $(1)/$(DESIGN).,gds def v): $(1)/$(DESIGN).%: $(2)/6_final.%
	mkdir -p $$(@D)
	cp $$< $$@

$(1)/inputs.key: FORCE
	@$$(STAGE_KEY) key $$@ --files $(VIEW_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC) --values "$(3) $(VIEW_THREADS)"

$(addprefix $(1)/,$(LAYOUT_VIEWS)) &: $(2)/6_final.odb $(2)/6_final.gds $(1)/inputs.key
	mkdir -p $(1)/logs
	$(call layout_session,$(2),$(1),flow/abstract.tcl,,abstract)
	for corner in $(VIEW_CORNERS); do \
		$(call layout_session,$(2),$(1),flow/views.tcl,VIEW_CORNER=$$$$corner \
			FLOW_SDC=$(CURDIR)/$(FUNC_SDC) CLK_PERIOD_PS=$(3) CLK_UNCERTAINTY_PERIOD_PS=$(CLK_PERIOD_PS),views_$$$$corner); \
		for mode in $(VIEW_MODES); do \
			$(call layout_session,$(2),$(1),flow/clock_arrival.tcl,VIEW_CORNER=$$$$corner \
				MODE_SDC=$(CURDIR)/constraints/$$$$mode.sdc CLK_PERIOD_PS=$(3) CLK_UNCERTAINTY_PERIOD_PS=$(CLK_PERIOD_PS) \
				ARRIVAL_FILE=$(1)/logs/arrival_$$$${mode}_$$$$corner.txt,arrival_$$$${mode}_$$$$corner); \
			$(PYTHON) flow/handoff_sdc.py --sdc constraints/$$$$mode.sdc --corner $$$$corner \
				--arrivals $(1)/logs/arrival_$$$${mode}_$$$$corner.txt --env CLK_PERIOD_PS=$(3) \
				--env CLK_UNCERTAINTY_PERIOD_PS=$(CLK_PERIOD_PS) \
				--out $(1)/$(DESIGN)_$$$${mode}_$$$$corner.sdc || exit 1; \
		done; \
	done
endef

$(eval $(call revision_views,$(VIEWS_DIR),$(RESULTS),$(CLK_PERIOD_PS)))
$(eval $(call revision_views,$(ECO_VIEWS_DIR),$(ECO_RESULTS),$(ECO_PERIOD_PS)))
$(eval $(call revision_views,$(VETO_VIEWS_DIR),$(VETO_RESULTS),$(ECO_PERIOD_PS)))
$(eval $(call revision_views,$(SPARE_VIEWS_DIR),$(SPARE_RESULTS),$(ECO_PERIOD_PS)))
$(eval $(call revision_views,$(METAL_VIEWS_DIR),$(METAL_RESULTS),$(ECO_PERIOD_PS)))

views: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))

eco-views: $(addprefix $(ECO_VIEWS_DIR)/,$(VIEW_FILES))

veto-views: $(addprefix $(VETO_VIEWS_DIR)/,$(VIEW_FILES))

spare-views: $(addprefix $(SPARE_VIEWS_DIR)/,$(VIEW_FILES))

metal-views: $(addprefix $(METAL_VIEWS_DIR)/,$(VIEW_FILES))

# port arcs of the views against the routed block
# The model and the block are timed at each corner in sessions of their own,
# with the hand-off constraints of the functional mode, once without the
# drivers that they name and once with them. The sessions run without
# CLK_PERIOD_PS, which the hand-off constraints must not need.
# arguments: views folder, routed results, clk period
define check_port_arcs
@for file in $(addprefix $(1)/,$(VIEW_FILES)); do \
	test -s $$file || { echo "FAIL views check: $$file is missing"; exit 1; }; \
done
@mkdir -p $(1)/check/logs
@for corner in $(VIEW_CORNERS); do \
	for run in block model block_driven model_driven; do \
		side=$${run%_driven}; drivers=0; \
		case $$run in *_driven) drivers=1;; esac; \
		log=$(1)/check/logs/$${run}_$$corner.log; \
		env -u CLK_PERIOD_PS -u CLK_UNCERTAINTY_PERIOD_PS RESULTS_DIR=$(2) VIEWS_DIR=$(1) PLATFORM_DIR=$(PLATFORM_DIR) VIEW_CORNER=$$corner \
		ARCS_SIDE=$$side ARCS_DRIVERS=$$drivers ARCS_FILE=$(1)/check/$${run}_$$corner.txt \
		ARCS_SDC=$(1)/check/$${run}_$$corner.sdc WRAPPER_FILE=$(1)/check/wrapper.v \
		$(PNR_EXE) -exit -threads $(VIEW_THREADS) scripts/port_arcs.tcl > $$log 2>&1 \
		|| { tail -20 $$log; echo "FAIL views check: $$run not timed at $$corner, see $$log"; exit 1; }; \
	done; \
done
@$(PYTHON) scripts/compare_port_arcs.py --views $(1) --database $(2)/6_final.odb --corners $(VIEW_CORNERS) \
	--period-ps $(3) --bound-ps $(VIEW_ARC_BOUND_PS) $(addprefix --view ,$(VIEW_FILES))
endef

views-check:
	$(call check_port_arcs,$(VIEWS_DIR),$(RESULTS),$(CLK_PERIOD_PS))

eco-views-check:
	$(call check_port_arcs,$(ECO_VIEWS_DIR),$(ECO_RESULTS),$(ECO_PERIOD_PS))

veto-views-check:
	$(call check_port_arcs,$(VETO_VIEWS_DIR),$(VETO_RESULTS),$(ECO_PERIOD_PS))

spare-views-check:
	$(call check_port_arcs,$(SPARE_VIEWS_DIR),$(SPARE_RESULTS),$(ECO_PERIOD_PS))

metal-views-check:
	$(call check_port_arcs,$(METAL_VIEWS_DIR),$(METAL_RESULTS),$(ECO_PERIOD_PS))
