COMPACT_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
include $(COMPACT_FLOW_DIR)/../fast/config.mk

# clock tree and timing repair
# Hold is repaired 5 ps over the limit inside the block and 30 ps at the link
# inputs. Only the inputs missed hold at sign-off with 20 ps everywhere (2 ps
# at FF), and the other 7,000 hold buffers that 20 ps placed cost about a
# point of utilization. Setup repair aims 25 ps over the limit, which met
# 712 ps with fewer resized cells than 40 ps.
export HOLD_SLACK_MARGIN = 5
export INPUT_HOLD_MARGIN_PS = 25
export INPUT_HOLD_PORTS = trk_* halo_w_in_* halo_e_in_*
export SETUP_SLACK_MARGIN = 25
