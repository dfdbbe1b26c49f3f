source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# constraints at the ECO period
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# timing as extracted
# The extraction is written and read back as SPEF, which is how the timer
# takes it.
proc report_extracted {stage} {
  set spef $::env(RESULTS_DIR)/$::env(ECO_ROUND)_$stage.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  puts "timing $stage the round"
  report_tns -digits 1
  report_wns -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_checks -path_delay max -group_path_count 25 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
}

report_extracted before

# cells as routed
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# clock tree held
# The repair makes room for larger and new cells by moving their neighbours,
# clock buffers among them, so every driver of a clock net is kept from it and
# locked in place.
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend clock_cells [$iterm getInst]
    }
  }
}
foreach inst $clock_cells {
  $inst setDoNotTouch 1
  $inst setPlacementStatus LOCKED
}

# repair
# Logic stays as frozen: no pin swaps, rebuilt cones, clones or removed
# buffers.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp

# hold repair
# Sign-off reads hold at the link input registers up to 10 ps worse than the
# layout tool, so their minimum input delay is taken ECO_PORT_HOLD_PS early
# while hold is repaired, and set back to 0 after. Hold is repaired only where
# an end falls short of the margin, since the repair would otherwise pad ends
# that already meet it.
set link_inputs [get_ports {trk_* halo_w_in_* halo_e_in_*}]
set clk_side [at_mean_arrival clk]
set_input_delay {*}$clk_side -min -$::env(ECO_PORT_HOLD_PS) $link_inputs
if {[sta::worst_slack -min] < $::env(ECO_HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning
}
set_input_delay {*}$clk_side -min 0 $link_inputs
foreach inst $clock_cells {
  $inst setDoNotTouch 0
}

# changed cells
proc changed_cells {block routed} {
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name]} {
      lassign [dict get $routed $name] master location
      if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} continue
    }
    dict set changed $name $inst
  }
  return $changed
}
set changed [changed_cells $block $routed]
utl::info FLW 20 "[dict size $changed] cells added, resized or moved by the repair"

# legalize the changed cells alone
# Every other cell is locked while the placer runs, so that it moves only
# the cells that the repair touched.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && ![dict exists $changed $name] && ![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $routed $name] 2]
  }
}
check_placement -verbose

# reroute the touched nets
set changed [changed_cells $block $routed]
set touched [dict create]
dict for {name inst} $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 21 "[dict size $touched] nets to route again"
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/$::env(ECO_ROUND)_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

# antennas
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  incr antenna_rounds
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

report_extracted after

# The database is written only when the router has left no violation.
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  utl::error FLW 22 "$violations router violations remain, see $drc_report"
}
write_db $::env(ECO_OUTPUT)
write_sdc [file rootname $::env(ECO_OUTPUT)].sdc
