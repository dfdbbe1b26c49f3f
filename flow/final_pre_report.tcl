# The platform gives M8 and M9 no resistance, which stops the drop analysis,
# so they get the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The drop is judged with the chip's bumps above the block, 16 um wide and
# 50 um apart for each rail, in place of the platform's 140 um bump grid.
set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_size 16 -bump_interval 1
