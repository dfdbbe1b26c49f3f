COMPACT_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
include $(COMPACT_FLOW_DIR)/../fast/config.mk

# floorplan
# Rows stop 1.08 um short of a register file's sides, so that its pin column
# is left to the wires that reach the pins.
export MACRO_ROWS_HALO_X = 1.08
# Each track store gets a grid of its own, since they are stacked in pairs.
export PDN_TCL = $(COMPACT_FLOW_DIR)/pdn.tcl

# placement
# The last gcell edges over capacity lay in the densest part of the pair ring.
# A target density of 0.66 (0.70 released) left 5 of 10, with better setup;
# 0.62 missed 712 ps in the flow.
export PLACE_DENSITY = 0.66

# clock tree
# The lp hook runs first, and then empty leaves are taken off the tree.
export STEPPING_POST_CTS_TCL := $(POST_CTS_TCL)
export POST_CTS_TCL = $(COMPACT_FLOW_DIR)/cts_post.tcl

# timing repair
# Hold is repaired 5 ps over the limit inside the block and 20 ps at the
# inputs of clk. With 20 ps everywhere only inputs missed hold at sign-off,
# and 3,000 of the 8,100 hold buffers it placed fed only endpoints with 30 ps
# or more at FF (run area-01).
export HOLD_SLACK_MARGIN = 5
export INPUT_HOLD_MARGIN_PS = 15
export INPUT_HOLD_PORTS = trk_* halo_w_in_* halo_e_in_* $(foreach chain,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15,scan_in[$(chain)])
export SETUP_SLACK_MARGIN = 25
