LP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
include $(LP_FLOW_DIR)/../../flow/config.mk

# Each hook runs the released one and then the work of the clock gates.
export RELEASED_FLOW_DIR = $(FLOW_DIR)
export POST_FLOORPLAN_TCL = $(LP_FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(LP_FLOW_DIR)/place_gates.tcl
export PRE_CTS_TCL = $(LP_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(LP_FLOW_DIR)/cts_post.tcl

# rows beside the register files
# Horizontal wires cross a track store on M6 alone and pass it in the 6.5 um
# gap up to the histogram row. With rows in that gap, the placer filled it with
# window-scan and ring logic whose own wiring took the M2 and M4 tracks there.
# No row within 3.24 um of a macro's top or bottom leaves the gap to the wires.
export MACRO_ROWS_HALO_Y = 3.24

# placement
# The wires left over a track store cross it on M6 and turn onto M5 and M7
# above it, and the gcells at its edges were then one track over. A lower
# routability target makes the placer swell the cells around the stores
# sooner, which spreads the logic at both ends of those wires.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.6

# extra hold margin at the link inputs
# Their budgets refer to the register nearest the mean arrival, which moves
# after routing, and without the margin sign-off read a track input 3 ps
# short of hold.
export INPUT_HOLD_MARGIN_PS = 10
export INPUT_HOLD_PORTS = trk_* halo_w_in_* halo_e_in_* $(foreach chain,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15,scan_in[$(chain)])
