export DESIGN_NAME = dtt_sector
export DESIGN_NICKNAME = dtt_sector
export PLATFORM = asap7

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
FLOORPLAN_DIR = $(WORK_HOME)/floorplan
MACRO_NAMES = fakeregfile_32x46 fakeregfile_64x64
MACRO_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# netlist and constraints
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(FLOW_SDC)
export SDC_FREE_SCAN_ENABLE = 1
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# corners and parasitics
# Setup is repaired at the slow corner and hold at both. The register files
# have one typical view, which both corners read.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# floorplan
-include $(FLOORPLAN_DIR)/outline.mk
export FOOTPRINT_TCL = $(FLOORPLAN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
# Synthesis leaves the buffer trees of wide nets to placement, which removes
# and rebuilds them.
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export RESET_REGISTERS = $(FLOORPLAN_DIR)/reset_registers.txt
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_post.tcl

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Port registers must lie within 5% of the period of the mean clock arrival,
# and clock pins see at most 60 ps of slew at the typical corner.
export CTS_ARGS = -sink_clustering_enable -max_skew 30 -max_slew 45 \
	-buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
# Setup is repaired 40 ps over the limit, so that the routed block keeps the
# margin that the ECO revision's 734 ps needs. Repaired to the limit alone, it
# kept 10 ps after global routing and 3.8 ps at sign-off (final-06).
# Hold is repaired 20 ps over the limit, since latencies move after routing:
# with 10 ps, two port inputs missed hold by up to 7 ps at sign-off.
export SETUP_SLACK_MARGIN = 40
export HOLD_SLACK_MARGIN = 20
# Timing repair may not remove buffers, since it took out port buffers that
# every switching port must keep.
export SKIP_BUFFER_REMOVAL = 1

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# finishing
# The kit's register files have no layout, so the GDS merge takes them empty.
export GDS_ALLOW_EMPTY = fakeregfile.*
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre_report.tcl
