source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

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
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
}

report_extracted before

# cells as routed
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Nets of the patch, found by query. A register is reached at its output, an
# input port behind its input buffer, so that the port keeps its one load.
proc patch_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    register {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 30 "register $name is not in the database"
      }
      return [[$inst findITerm QN] getNet]
    }
    port {
      set net [[$block findBTerm $name] getNet]
      set loads [loads_of $net]
      if {[llength $loads] != 1} {
        utl::error FLW 42 "input $name has [llength $loads] loads, not one input buffer"
      }
      set input [[lindex $loads 0] getInst]
      set output [[$input findITerm Y] getNet]
      if {[is_buffer $input]} {
        return $output
      }
      if {![string match INV* [[$input getMaster] getName]]} {
        utl::error FLW 43 "input $name is buffered by [[$input getMaster] getName]"
      }

      # The repair put an inverter in place of this port's buffer, so the
      # patch takes the port from a second inverter behind it.
      set suffix [string map {[ _ ] _} $name]
      set inverted [$block findNet veto_net_$suffix]
      if {$inverted eq "NULL"} {
        set inverted [odb::dbNet_create $block veto_net_$suffix]
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] u_apb.veto_cell_$suffix]
        [$inverter findITerm A] connect $output
        [$inverter findITerm Y] connect $inverted
        lappend ::new_cells $inverter
      }
      return $inverted
    }
  }
  utl::error FLW 31 "unknown patch reference $reference"
}

# the patch
# Every net whose pins change loses its wires and is routed again.
remove_fillers
global_route -start_incremental
source $::env(VETO_PATCH)
set touched [dict create]
set released {}
set ::new_cells {}
set new_registers {}

proc touch {net} {
  upvar touched touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] 1
  }
}

foreach item $patch {
  switch [lindex $item 0] {
    register {
      lassign $item kind name master clock data output

      # Register names keep their brackets escaped, as the database has them
      # from the netlist, so that every view names the register alike.
      set name [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      [$inst findITerm D] connect [patch_net $data]
      [$inst findITerm QN] connect [patch_net [list net $output]]
      lappend new_registers [list $inst $clock]
      lappend ::new_cells $inst
    }
    cell {
      lassign $item kind name master source connections
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      foreach connection $connections {
        lassign $connection pin reference
        [$inst findITerm $pin] connect [patch_net $reference]
      }
      lappend ::new_cells $inst
    }
    endpoint {
      lassign $item entry kind target pin reference
      if {$kind eq "pin"} {
        set iterm [[$block findInst $target] findITerm $pin]
      } else {
        set driver [driver_of [[$block findBTerm $target] getNet]]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} {
          utl::error FLW 32 "output $target is not driven by a buffer"
        }
        set iterm [[$driver getInst] findITerm A]
      }
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect [patch_net $reference]
      lappend released $old
      touch $old
    }
  }
}
utl::info FLW 33 "[llength $::new_cells] cells added, [llength $released] endpoints connected to new logic"

# logic left without loads
# The replaced cones are removed back to the first cell that still has a
# load. Registers, macros and clock cells are never removed.
set removed 0
set pending [lmap net $released {$net getName}]
while {[llength $pending]} {
  set name [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [loads_of $net]] || [llength [$net getBTerms]]} continue
  set driver [driver_of $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match SDF* [$master getName]] || [$master isBlock] || [$net getSigType] eq "CLOCK"} continue
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set used 1
      }
    }
    if {$used} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [[$iterm getNet] getName]
        touch [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  dict unset touched $name
  odb::dbNet_destroy $net
}
utl::info FLW 34 "$removed cells without loads removed"

# places of the new cells
# Each new cell starts at the mean of its drivers and loads, taking first
# those already placed, so that the legalizer puts it into free sites next to
# them.
set unplaced $::new_cells
while {[llength $unplaced]} {
  set waiting {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$iterm isOutputSignal]} {
        set neighbours [lmap load [loads_of $net] {$load getInst}]
      } else {
        set driver [driver_of $net]
        set neighbours [expr {$driver eq "" ? {} : [list [$driver getInst]]}]
      }
      foreach neighbour $neighbours {
        if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} {
      lappend waiting $inst
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  if {[llength $waiting] == [llength $unplaced]} {
    utl::error FLW 35 "[llength $waiting] new cells connect to no placed cell"
  }
  set unplaced $waiting
}

# clock and scan of the new registers
# A new register takes the clock leaf net, scan enable and chain position of
# the nearest scan flip-flop of its own clock whose leaf net is ungated, and
# is stitched in ahead of it. It therefore never ends a chain. The pclk
# registers all sit in chain 16.
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] && ![string match INV* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set new_names [lmap inst $::new_cells {$inst getName}]
foreach item $new_registers {
  lassign $item inst clock
  lassign [$inst getLocation] x y
  set best ""
  set best_distance ""
  foreach flop [$block getInsts] {
    if {![string match SDF* [[$flop getMaster] getName]] || [lsearch -exact $new_names [$flop getName]] >= 0} continue
    set clock_net [[$flop findITerm CLK] getNet]
    if {$clock_net eq "NULL" || [[$flop findITerm SI] getNet] eq "NULL"} continue
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best ne "" && $distance >= $best_distance} continue
    if {[clock_root $clock_net] ne $clock} continue
    set best $flop
    set best_distance $distance
  }
  if {$best eq ""} {
    utl::error FLW 36 "no ungated $clock leaf for [$inst getName]"
  }
  set clock_net [[$best findITerm CLK] getNet]
  set scan_in [[$best findITerm SI] getNet]
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  [$inst findITerm SI] connect $scan_in
  [$best findITerm SI] disconnect
  [$best findITerm SI] connect [[$inst findITerm QN] getNet]
  foreach net [list $clock_net $scan_in [[$best findITerm SE] getNet]] {
    touch $net
  }
  utl::info FLW 37 "[$inst getName] on [$clock_net getName], stitched ahead of [$best getName]"
}

foreach inst $::new_cells {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

# legalize the new cells alone
proc legalize {routed} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[dict exists $routed [$inst getName]] && ![$inst isFixed]} {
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
}

legalize $routed

# route the touched nets
proc route_touched {touched} {
  set block [ord::get_db_block]
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 38 "[dict size $touched] nets to route again"
  global_route -end_incremental
  set drc_report $::env(REPORTS_DIR)/$::env(ECO_ROUND)_drc.rpt
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    incr antenna_rounds
  }
}

route_touched $touched
report_extracted routed

# repair, only where the change calls for it
# Setup is repaired with ECO_SETUP_MARGIN in hand and hold to ECO_HOLD_MARGIN,
# as in the timing rounds. The repair runs only when an end falls short, and
# the base layout already meets both margins, so it can act only on the new
# paths. The clock tree is held as built.
set setup_short [expr {[sta::worst_slack -max] < $::env(ECO_SETUP_MARGIN)}]
set hold_short [expr {[sta::worst_slack -min] < $::env(ECO_HOLD_MARGIN)}]
utl::info FLW 41 "worst slack after routing: setup [sta::worst_slack -max], hold [sta::worst_slack -min]"
if {$setup_short || $hold_short} {
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 1
      }
    }
  }
  global_route -start_incremental
  if {$setup_short} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) \
      -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
  }
  if {[sta::worst_slack -min] < $::env(ECO_HOLD_MARGIN)} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning
  }
  set repaired [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name]} {
      lassign [dict get $placed $name] master location
      if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} continue
    }
    dict set repaired $name 1
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
  utl::info FLW 39 "[dict size $repaired] cells added or resized by the repair"
  legalize $placed
  set touched [dict create]
  foreach name [dict keys $repaired] {
    foreach iterm [[$block findInst $name] getITerms] {
      touch [$iterm getNet]
    }
  }
  route_touched $touched
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

report_extracted after

# The database is written only when the router has left no violation.
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  utl::error FLW 40 "$violations router violations remain"
}
write_db $::env(ECO_OUTPUT)
write_sdc [file rootname $::env(ECO_OUTPUT)].sdc
