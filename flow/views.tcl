set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
source [file join [file dirname [info script]] corner_libraries.tcl]

read_db $results/6_final.odb

# parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/dtt_sector_$corner.spef
read_spef $views/dtt_sector_$corner.spef

# timing model
# The model takes its inputs from the chip's drivers, so the constraints are
# read without the driving cells, and against the built tree.
set ::clock_tree_built 1
set ::env(SDC_NO_DRIVERS) 1
read_sdc $::env(FLOW_SDC)
write_timing_model -library_name dtt_sector_$corner $views/dtt_sector_$corner.lib
