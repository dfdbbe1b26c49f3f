source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(METAL_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/eco/report_extracted.tcl
report_extracted start

source $::env(METAL_PLAN)

# spares taken by earlier fixes
set used [dict create]
set records {}
set table [open $::env(METAL_USED_IN)]
foreach line [split [read $table] \n] {
  if {[llength $line] < 3 || [lindex $line 0] eq "fix" || [lindex $line 0] eq $::env(METAL_FIX)} continue
  dict set used [lindex $line 1] 1
  lappend records $line
}
close $table
utl::info FLW 90 "[dict size $used] spares used by earlier fixes"

proc net_named {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc centre_of {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# cells each new net will reach, for the place of the spares that drive them
set reached [dict create]
foreach item $plan {
  if {[lindex $item 0] eq "move"} {
    lassign $item kind cell pin net
    dict lappend reached $net [$block findInst $cell]
  }
}

# spares
# Each spare of the plan is the nearest free spare of its kind to the centre
# of the cells that its inputs come from and its output goes to. Its tied
# inputs are freed, and it is connected as planned.
set touched [dict create]
set chosen {}
foreach item $plan {
  if {[lindex $item 0] ne "spare"} continue
  lassign $item kind role master pins output
  set around {}
  foreach connection $pins {
    lassign $connection pin name
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend around [$iterm getInst]
      }
    }
  }
  if {[dict exists $reached $output]} {
    lappend around {*}[dict get $reached $output]
  }
  foreach step $chosen {
    lassign $step earlier_role earlier_inst earlier_output
    if {[dict exists $reached $earlier_output]} continue
    foreach connection $pins {
      if {[lindex $connection 1] eq $earlier_output} {
        lappend around $earlier_inst
      }
    }
  }
  lassign [centre_of $around] x y

  set best ""
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [dict exists $used $name]} continue
    if {![string match ${master}_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 91 "no free $master spare for $role"
  }
  dict set used [$best getName] 1

  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set touched [[$iterm getNet] getName] 1
      $iterm disconnect
    }
  }
  foreach connection $pins {
    lassign $connection pin name
    set net [net_named $name]
    [$best findITerm $pin] connect $net
    dict set touched $name 1
  }
  set net [net_named $output]
  [$best findITerm Y] connect $net
  dict set touched $output 1
  lappend chosen [list $role $best $output]
  lappend records [list $::env(METAL_FIX) [$best getName] [[$best getMaster] getName] $role]
  utl::info FLW 92 [format "%s: %s, %.1f um from its cells" $role [$best getName] [expr {double($best_distance) / $dbu}]]
}

# moved pins
foreach item $plan {
  if {[lindex $item 0] ne "move"} continue
  lassign $item kind cell pin name
  set iterm [[$block findInst $cell] findITerm $pin]
  dict set touched [[$iterm getNet] getName] 1
  $iterm disconnect
  $iterm connect [net_named $name]
  dict set touched $name 1
}

# records
set table [open $::env(METAL_USED_OUT) w]
puts $table "fix cell master role"
foreach record $records {
  puts $table $record
}
close $table
set table [open $::env(RESULTS_DIR)/metal_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $table $name
}
close $table

# patched database, with the changed nets unrouted
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 93 "[dict size $touched] nets to route"
write_def $::env(METAL_OUTPUT)
