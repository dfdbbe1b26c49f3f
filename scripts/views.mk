.PHONY: views eco-views

# hand-off views
VIEWS_DIR = $(abspath $(BUILD_DIR))/views
VIEW_CORNERS = slow typical fast

views: final
	mkdir -p $(VIEWS_DIR)
	cp $(RESULTS)/6_final.gds $(VIEWS_DIR)/$(DESIGN).gds
	cp $(RESULTS)/6_final.v $(VIEWS_DIR)/$(DESIGN).v
	cp $(FUNC_SDC) $(VIEWS_DIR)/$(DESIGN)_func.sdc
	cp $(SHIFT_SDC) $(VIEWS_DIR)/$(DESIGN)_shift.sdc
	for corner in $(VIEW_CORNERS); do \
		RESULTS_DIR=$(RESULTS) VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) \
		FLOW_SDC=$(CURDIR)/$(FUNC_SDC) $(PNR_EXE) -exit -threads $(THREADS) flow/views.tcl \
			> $(VIEWS_DIR)/$$corner.log 2>&1 || exit 1; \
	done

# hand-off views of the ECO revision
ECO_VIEWS_DIR = $(ECO_DIR)/views

eco-views: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(ECO_VIEWS_DIR)
	cp $(ECO_RESULTS)/6_final.gds $(ECO_VIEWS_DIR)/$(DESIGN).gds
	cp $(ECO_RESULTS)/6_final.def $(ECO_VIEWS_DIR)/$(DESIGN).def
	cp $(ECO_RESULTS)/6_final.v $(ECO_VIEWS_DIR)/$(DESIGN).v
	{ echo "set ::env(CLK_PERIOD_PS) $(ECO_PERIOD_PS)"; cat $(FUNC_SDC); } > $(ECO_VIEWS_DIR)/$(DESIGN)_func.sdc
	cp $(SHIFT_SDC) $(ECO_VIEWS_DIR)/$(DESIGN)_shift.sdc
	for corner in $(VIEW_CORNERS); do \
		RESULTS_DIR=$(ECO_RESULTS) VIEWS_DIR=$(ECO_VIEWS_DIR) VIEW_CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) \
		FLOW_SDC=$(CURDIR)/$(FUNC_SDC) CLK_PERIOD_PS=$(ECO_PERIOD_PS) \
		$(PNR_EXE) -exit -threads $(ECO_THREADS) flow/views.tcl > $(ECO_VIEWS_DIR)/$$corner.log 2>&1 || exit 1; \
	done

