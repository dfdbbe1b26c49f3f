FAST_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
include $(FAST_FLOW_DIR)/../lp/config.mk

# placement
# The lp routability target of 0.6 cost about 26 ps of setup at 712 ps by the
# flow's estimate after global routing, for 28 tracks less overflow.
export GLOBAL_PLACEMENT_ARGS =

# the lp margin at the link inputs stays out of the fast flow
undefine INPUT_HOLD_MARGIN_PS
undefine INPUT_HOLD_PORTS
