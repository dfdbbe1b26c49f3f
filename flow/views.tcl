# Each corner runs in a session of its own, since a session with several
# corners writes the slow clock-to-output into the fast model.
set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
file mkdir $views

foreach lib [concat [lsort [glob $lib_dir/asap7sc7p5t_*_{L,R,SL}VT_${kit_corner}_nldm_2\[12\]*.lib*]] \
               [glob $lib_dir/fakeregfile_{32x46,64x64}.lib]] {
  read_liberty $lib
}
read_db $results/6_final.odb

# The model takes its inputs from the chip's drivers, so the constraints are
# read without the driving cells, and against the built tree.
set ::clock_tree_built 1
set ::env(SDC_NO_DRIVERS) 1
read_sdc $::env(FLOW_SDC)

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/dtt_sector_$corner.spef
read_spef $views/dtt_sector_$corner.spef
write_timing_model -library_name dtt_sector_$corner $views/dtt_sector_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/dtt_sector.lef
}
