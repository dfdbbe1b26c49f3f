source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SPARE_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]

source $::env(PROJECT_DIR)/eco/report_extracted.tcl
report_extracted start

proc is_fill {master} {
  return [expr {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]}]
}

# number of groups
# The set is sized from the free area, so that the utilization of cells,
# taps and macros over the core stays at SPARE_UTILIZATION.
set group_masters [concat $::env(SPARE_GATES) [list $::env(SPARE_FLOP) $::env(SPARE_TIE)]]
set group_area 0.0
foreach name $group_masters {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 60 "no master $name"
  }
  set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_fill $master]} continue
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set free_area [expr {$::env(SPARE_UTILIZATION) * $core_area - $placed_area}]
set groups [expr {int(floor($free_area / $group_area))}]

# A later stepping takes the released set as it is, whatever area it frees.
if {[info exists ::env(SPARE_GROUPS)] && $::env(SPARE_GROUPS) ne ""} {
  set groups $::env(SPARE_GROUPS)
}
utl::info FLW 61 [format "utilization %.3f%%, %.1f um2 below %.1f%%, groups of %d cells and %.3f um2: %d groups" \
  [expr {100 * $placed_area / $core_area}] $free_area [expr {100 * $::env(SPARE_UTILIZATION)}] \
  [llength $group_masters] $group_area $groups]

# keep-out of the macros, their channels and the floorplan's blockages
# Spares stay clear of each macro by SPARE_CLEARANCE, and out of any gap
# narrower than SPARE_CHANNEL between two macros that face each other.
set clearance [expr {round($::env(SPARE_CLEARANCE) * $dbu)}]
set channel [expr {round($::env(SPARE_CHANNEL) * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set keepouts {}
foreach box $macros {
  lassign $box x0 y0 x1 y1
  lappend keepouts [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach a $macros {
  foreach b $macros {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set low [expr {max($ay0, $by0)}]
    set high [expr {min($ay1, $by1)}]
    if {$ax1 <= $bx0 && $bx0 - $ax1 < $channel && $low < $high} {
      lappend keepouts [list $ax1 [expr {$low - $clearance}] $bx0 [expr {$high + $clearance}]]
    }
    set left [expr {max($ax0, $bx0)}]
    set right [expr {min($ax1, $bx1)}]
    if {$ay1 <= $by0 && $by0 - $ay1 < $channel && $left < $right} {
      lappend keepouts [list [expr {$left - $clearance}] $ay1 [expr {$right + $clearance}] $by0]
    }
  }
}

# targets
# The core is cut into a grid of tiles, about one for each group. Each tile
# gets groups in proportion to its standard cells, so each unit gets them in
# proportion to its cell count, and each group aims at the centre of the
# cells of its share of the tile. A unit of SPARE_UNIT_CELLS or more whose
# share is below one group gets one of its own, at the centre of its cells in
# the tile where it has most, so that small control units have spares near.
set columns [expr {max(1, round(sqrt($groups * double([$core dx]) / [$core dy])))}]
set rows [expr {max(1, int(ceil(double($groups) / $columns)))}]
set tile_width [expr {double([$core dx]) / $columns}]
set tile_height [expr {double([$core dy]) / $rows}]
set cells [list]
set unit_count [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_fill $master] || [string match TAPCELL* [$master getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set column [expr {min($columns - 1, int(($x - [$core xMin]) / $tile_width))}]
  set row [expr {min($rows - 1, int(($y - [$core yMin]) / $tile_height))}]
  set unit [lindex [split [$inst getName] .] 0]
  if {![string match u_* $unit]} {
    set unit top
  }
  lappend cells [list $x $y "$column $row" $unit]
  dict incr unit_count $unit
}
set own [dict create]
dict for {unit count} $unit_count {
  if {$unit ne "top" && $count >= $::env(SPARE_UNIT_CELLS) && $count * $groups < [llength $cells]} {
    dict set own $unit [dict create]
  }
}
set targets {}
set tiles [dict create]
set cell_count 0
foreach cell $cells {
  lassign $cell x y tile unit
  if {[dict exists $own $unit]} {
    dict set own $unit $tile [concat [expr {[dict exists $own $unit $tile] ? [dict get $own $unit $tile] : {}}] [list [list $x $y]]]
    continue
  }
  dict lappend tiles $tile [list $x $y]
  incr cell_count
}
dict for {unit by_tile} $own {
  set densest {}
  dict for {tile points} $by_tile {
    if {[llength $points] > [llength $densest]} {
      set densest $points
    }
  }
  lappend targets [list [expr {round([tcl::mathop::+ {*}[lmap p $densest {lindex $p 0}]] / double([llength $densest]))}] \
    [expr {round([tcl::mathop::+ {*}[lmap p $densest {lindex $p 1}]] / double([llength $densest]))}]]
  utl::info FLW 70 "$unit gets a group of its own, [dict get $unit_count $unit] cells"
}
set spread [expr {$groups - [llength $targets]}]
set shares {}
set given 0
dict for {tile points} $tiles {
  set exact [expr {double([llength $points]) * $spread / $cell_count}]
  set whole [expr {int(floor($exact))}]
  lappend shares [list $tile $whole [expr {$exact - $whole}]]
  incr given $whole
}
set shares [lsort -real -decreasing -index 2 $shares]
set allotted [dict create]
set index 0
foreach share $shares {
  lassign $share tile whole remainder
  set count $whole
  if {$index < $spread - $given} {
    incr count
  }
  incr index
  if {$count > 0} {
    dict set allotted $tile $count
  }
}
foreach tile [lsort -dictionary [dict keys $allotted]] {
  set count [dict get $allotted $tile]
  set points [lsort -integer -index 0 [dict get $tiles $tile]]
  set size [expr {double([llength $points]) / $count}]
  for {set slice 0} {$slice < $count} {incr slice} {
    set part [lrange $points [expr {int($slice * $size)}] [expr {int(($slice + 1) * $size) - 1}]]
    set xs [lmap point $part {lindex $point 0}]
    set ys [lmap point $part {lindex $point 1}]
    lappend targets [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
  }
}
utl::info FLW 62 "[llength $targets] group targets on a grid of $columns x $rows tiles"

# free sites
# Fill is taken out, and each row's free spans are what lies between the
# remaining cells, clipped by the keep-outs. Fill goes back into whatever
# the spares leave free, under the same names where a gap is unchanged.
remove_fillers

set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_list [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] $row]
}
set row_list [lsort -integer -index 0 $row_list]
set row_of [dict create]
set index 0
foreach item $row_list {
  dict lappend row_of [lindex $item 0] $index
  incr index
}
set occupied [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    if {[dict exists $row_of $y]} {
      foreach index [dict get $row_of $y] {
        dict lappend occupied $index [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# Spares are held away from wiring that would shut in their pins or touch
# their M2 shapes, because every other net keeps its wiring: no M1, V1 or M2
# of another net over the cell. The wires count with the end-of-line
# keep-out of the kit's M2 rules around them.
set wire_margin [expr {round(0.1 * $dbu)}]
set levels [lsort -integer -unique [lmap item $row_list {lindex $item 0}]]
set first_level [lindex $levels 0]

proc rows_under {y0 y1} {
  upvar #0 levels levels row_of row_of row_height row_height first_level first_level
  set found {}
  set low [expr {max(0, int(floor(double($y0 - $first_level) / $row_height)))}]
  set high [expr {min([llength $levels] - 1, int(floor(double($y1 - 1 - $first_level) / $row_height)))}]
  for {set level $low} {$level <= $high} {incr level} {
    lappend found {*}[dict get $row_of [lindex $levels $level]]
  }
  return $found
}

set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [[$via getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer ni {M1 M2}} continue
    set interval [list [expr {[$shape xMin] - $wire_margin}] [expr {[$shape xMax] + $wire_margin}]]
    foreach index [rows_under [expr {[$shape yMin] - $wire_margin}] [expr {[$shape yMax] + $wire_margin}]] {
      dict lappend occupied $index $interval
    }
  }
}

proc clip {span y0 y1 keepouts} {
  set pieces [list $span]
  foreach box $keepouts {
    lassign $box kx0 ky0 kx1 ky1
    if {$ky1 <= $y0 || $ky0 >= $y1} continue
    set next {}
    foreach piece $pieces {
      lassign $piece x0 x1
      if {$kx1 <= $x0 || $kx0 >= $x1} {
        lappend next $piece
        continue
      }
      if {$kx0 > $x0} {
        lappend next [list $x0 $kx0]
      }
      if {$kx1 < $x1} {
        lappend next [list $kx1 $x1]
      }
    }
    set pieces $next
  }
  return $pieces
}

set spans [dict create]
set index 0
foreach item $row_list {
  lassign $item y x0 x1 orient site row
  set taken [lsort -integer -index 0 [expr {[dict exists $occupied $index] ? [dict get $occupied $index] : {}}]]
  set free {}
  set cursor $x0
  foreach interval [concat $taken [list [list $x1 $x1]]] {
    lassign $interval start end
    if {$end < $x0 || $start > $x1} continue
    set start [expr {min($start, $x1)}]
    if {$start > $cursor} {
      lappend free [list $cursor $start]
    }
    set cursor [expr {max($cursor, $end)}]
  }
  set pieces {}
  foreach span $free {
    lappend pieces {*}[clip $span $y [expr {$y + $row_height}] $keepouts]
  }
  dict set spans $index $pieces
  incr index
}

# The nearest free span that takes the width, searched outward from the
# target's row height. Rows that macros cut share a height.

proc nearest_site {x y width} {
  upvar #0 spans spans row_list row_list row_height row_height levels levels row_of row_of
  set best ""
  set best_distance ""
  set count [llength $levels]
  set centre [expr {max(0, min($count - 1, int(($y - [lindex $levels 0]) / $row_height)))}]
  for {set step 0} {$step < $count} {incr step} {
    if {$best ne "" && $step * $row_height > $best_distance} break
    set around [expr {$step == 0 ? [list $centre] : [list [expr {$centre - $step}] [expr {$centre + $step}]]}]
    foreach level $around {
      if {$level < 0 || $level >= $count} continue
      foreach index [dict get $row_of [lindex $levels $level]] {
        lassign [lindex $row_list $index] row_y row_x0 row_x1 orient site
        set position 0
        foreach span [dict get $spans $index] {
          lassign $span x0 x1
          set first [expr {$row_x0 + int(ceil(double($x0 - $row_x0) / $site)) * $site}]
          set last [expr {$row_x0 + int(floor(double($x1 - $width - $row_x0) / $site)) * $site}]
          if {$last >= $first} {
            set wanted [expr {$row_x0 + round(double($x - $width / 2 - $row_x0) / $site) * $site}]
            set left [expr {max($first, min($last, $wanted))}]
            set distance [expr {abs($left + $width / 2 - $x) + abs($row_y + $row_height / 2 - $y)}]
            if {$best eq "" || $distance < $best_distance} {
              set best [list $index $position $left]
              set best_distance $distance
            }
          }
          incr position
        }
      }
    }
  }
  return $best
}

# groups
# Cells go in from the widest, each into the nearest span that takes it.
set ordered {}
foreach name $group_masters {
  lappend ordered [list $name [[$db findMaster $name] getWidth]]
}
set ordered [lsort -integer -decreasing -index 1 $ordered]
set spares {}
set touched [dict create]
set group 0
foreach target $targets {
  lassign $target x y
  set counts [dict create]
  set members {}
  foreach item $ordered {
    lassign $item name width
    set kind [lindex [split $name _] 0]
    dict incr counts $kind
    set found [nearest_site $x $y $width]
    if {$found eq ""} {
      utl::error FLW 63 "no free site for $name of group $group"
    }
    lassign $found index position left
    lassign [lindex $row_list $index] row_y row_x0 row_x1 orient
    set pieces [dict get $spans $index]
    lassign [lindex $pieces $position] x0 x1
    set rest {}
    if {$left > $x0} {
      lappend rest [list $x0 $left]
    }
    if {$left + $width < $x1} {
      lappend rest [list [expr {$left + $width}] $x1]
    }
    dict set spans $index [lreplace $pieces $position $position {*}$rest]

    set inst [odb::dbInst_create $block [$db findMaster $name] spare_${group}_${kind}_[expr {[dict get $counts $kind] - 1}]]
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
    lappend members $inst
  }

  # inputs tied low, outputs open
  set tie_net [odb::dbNet_create $block spare_${group}_tie]
  dict set touched [$tie_net getName] 1
  foreach inst $members {
    set master [[$inst getMaster] getName]
    if {$master eq $::env(SPARE_TIE)} {
      [$inst findITerm L] connect $tie_net
    } elseif {$master eq $::env(SPARE_FLOP)} {
      [$inst findITerm D] connect $tie_net
      set flop $inst
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
    }
  }
  lappend spares [list $group $flop $members]
  incr group
}
utl::info FLW 64 "[llength $spares] spare groups placed"

# scan links
# A spare flip-flop is stitched in ahead of a register of an ungated clk
# leaf whose scan input comes from a register of the same leaf, directly or
# through repair buffers, so that it never ends a chain and adds no skew
# between leaves. The nearest such register to the group is taken. Where the
# scan input hangs on the launching register's own output, that output gets
# one more load, so the launching register must have SPARE_LAUNCH_SLACK_PS of
# setup slack.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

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
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc register_behind {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|HB)} $master] || [llength [$net getITerms]] != 2} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set ungated [dict create]
set links {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set leaf [[$inst findITerm CLK] getNet]
  set link [[$inst findITerm SI] getNet]
  if {$leaf eq "NULL" || $link eq "NULL"} continue
  if {![dict exists $ungated [$leaf getName]]} {
    dict set ungated [$leaf getName] [expr {[clock_root $leaf] eq "clk"}]
  }
  if {![dict get $ungated [$leaf getName]]} continue
  set launch [register_behind $link]
  if {$launch eq "" || [[$launch findITerm CLK] getNet] ne $leaf} continue
  set direct [expr {[[driver_of $link] getInst] eq $launch}]
  lassign [$inst getLocation] x y
  lappend links [list $inst $launch $direct $x $y]
}
utl::info FLW 65 "[llength $links] scan links within ungated clk leaves qualify"

set used [dict create]
set stitched {}
foreach item $spares {
  lassign $item group flop members
  lassign [$flop getLocation] x y
  set ranked {}
  foreach link $links {
    lassign $link capture launch direct lx ly
    lappend ranked [list [expr {abs($lx - $x) + abs($ly - $y)}] $link]
  }
  set best ""
  foreach entry [lsort -integer -index 0 $ranked] {
    lassign $entry distance link
    lassign $link capture launch direct
    if {[dict exists $used [$capture getName]] || [dict exists $used [$launch getName]]} continue
    if {$direct} {
      set pin [get_pins -quiet "[$launch getName]/QN"]
      if {$pin eq "" || [get_property $pin slack_max] < $::env(SPARE_LAUNCH_SLACK_PS)} continue
    }
    set best $link
    set best_distance $distance
    break
  }
  if {$best eq ""} {
    utl::error FLW 66 "no scan link left for group $group"
  }
  lassign $best capture launch direct
  dict set used [$capture getName] 1
  dict set used [$launch getName] 1
  set leaf [[$capture findITerm CLK] getNet]
  set link [[$capture findITerm SI] getNet]
  set enable [[$capture findITerm SE] getNet]
  set scan_out [odb::dbNet_create $block spare_${group}_scan]
  [$flop findITerm CLK] connect $leaf
  [$flop findITerm SE] connect $enable
  [$flop findITerm SI] connect $link
  [$capture findITerm SI] disconnect
  [$capture findITerm SI] connect $scan_out
  [$flop findITerm QN] connect $scan_out
  foreach net [list $leaf $link $enable $scan_out] {
    dict set touched [$net getName] 1
  }
  lappend stitched [list [$flop getName] [$leaf getName] [$launch getName] [$capture getName] \
    [expr {$direct ? "direct" : "buffered"}] [format %.1f [expr {double($best_distance) / $dbu}]]]
  utl::info FLW 67 "[$flop getName] on [$leaf getName], after [$launch getName], ahead of [$capture getName]"
}

# tables for the record
set table [open $::env(RESULTS_DIR)/spare_cells.txt w]
puts $table "group cell master x_um y_um"
foreach item $spares {
  lassign $item group flop members
  foreach inst $members {
    lassign [$inst getLocation] x y
    puts $table [format "%d %s %s %.3f %.3f" $group [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
close $table
set table [open $::env(RESULTS_DIR)/spare_links.txt w]
puts $table "flop leaf launch capture link distance_um"
foreach item $stitched {
  puts $table $item
}
close $table
set table [open $::env(RESULTS_DIR)/spare_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $table $name
}
close $table

# patched database, with the changed nets unrouted
# The changed nets are routed in a session of their own, in which every
# other net is held as fixed wiring (see eco/route_held.tcl).
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 68 "[dict size $touched] nets to route"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_def $::env(SPARE_OUTPUT)
