# The placed design as DEF, for the floorplan check and for pictures.
write_def $::env(RESULTS_DIR)/3_place.def
