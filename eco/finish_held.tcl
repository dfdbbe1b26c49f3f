source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(HELD_DEF_IN)

set ::clock_tree_built 1
read_sdc $::env(HELD_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/eco/report_extracted.tcl
report_extracted final

check_placement
write_db $::env(HELD_OUTPUT)
file copy -force $::env(HELD_SDC) [file rootname $::env(HELD_OUTPUT)].sdc
