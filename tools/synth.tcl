set top $::env(DESIGN_NAME)
set out $::env(SYNTH_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out $out/reports

set_thread_count $::env(SYNTH_THREADS)

# libraries
# Slow corner only. LVT comes first, so it gives the units and the default
# flavour, then RVT and SLVT. The register files come last because their
# Liberty counts in ns.
set libs {}
foreach vt $::env(SYNTH_VT_LIST) {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro $::env(SYNTH_MACROS) {
  lappend libs $lib_dir/$macro.lib
}
read_liberty {*}$libs
read_lef $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# cells
# Every register must have a scan twin for the scan swap after the floorplan,
# so the flops and latches without one are barred.
set_dont_use [concat $::env(SYNTH_DONT_USE)]
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers
# Registers keep their source names and polarity. Constant and equal registers
# stay too, because the sign-off register check pairs them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# reset inputs
# A gated build names the reset ports (SYNTH_RESET_INPUTS), because synthesis
# finds none by itself in the whole block and puts no clock gate on a register
# whose synchronous reset it does not know as a reset.
if {[info exists ::env(SYNTH_RESET_INPUTS)] && $::env(SYNTH_RESET_INPUTS) ne ""} {
  set_reset_inputs {*}$::env(SYNTH_RESET_INPUTS)
}

# design
# The hierarchy is kept only to name the cells by unit. Logic is still
# optimised across the borders, and the netlist is written flat.
set_keep_hierarchy -all -across
read_rtl -top $top -ignore_assertions {*}$::env(RTL_FILES)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates are instantiated through their wrapper and stay as written, also
# those that an always-enabled input would otherwise let synthesis drop.
set clock_gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# inferred clock gates
# Only a build that names a list of register groups (SYNTH_GATED_GROUPS) gets
# them, so every other build gives the netlist it gave before. The list has
# the flat names of the netlist, and synthesis names the kept modules with a
# slash, so each dot between two instances becomes one. A dot after an index
# joins a generate block to its instance and stays.
if {[info exists ::env(SYNTH_GATED_GROUPS)] && $::env(SYNTH_GATED_GROUPS) ne ""} {
  set groups {}
  set list_file [open $::env(SYNTH_GATED_GROUPS)]
  foreach line [split [read $list_file] "\n"] {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line ne ""} {
      lappend groups [regsub -all {([^\]])\.} $line {\1/}]
    }
  }
  close $list_file
  set_clock_gating {*}$groups
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/reports/results.txt
report_cell_usage > $out/reports/cell_usage.txt
report_checks -path_count 20 -format end > $out/reports/worst_ends.txt
report_checks -path_count 5 > $out/reports/worst_paths.txt
report_estimate > $out/reports/estimate.txt
report_self_check > $out/reports/self_check.txt
write_netlist -flat -paths $out/$top.v
