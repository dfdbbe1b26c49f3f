# The placed design as DEF, for the early sign-off run.
write_def $::env(RESULTS_DIR)/3_place.def
