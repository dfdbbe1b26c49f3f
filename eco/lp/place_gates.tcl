source $::env(RELEASED_FLOW_DIR)/scan_stitch.tcl

# clock gates beside their loads
# The placer pulls a gate towards the logic of its enable. A gate that clocks
# registers goes to the centre of its registers, and one that clocks a
# register file goes just outside the clock pins of the file. Detailed
# placement then puts it on the nearest free sites.
set block [ord::get_db_block]
set register_gates 0
set macro_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue

  set xs {}
  set ys {}
  set macro_pin ""
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro_pin $iterm
      break
    }
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }

  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  if {$macro_pin ne ""} {
    set box [[$macro_pin getInst] getBBox]
    lassign [$macro_pin getAvgXY] found x y
    set gap [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
    if {$x - [$box xMin] < [$box xMax] - $x} {
      set x [expr {[$box xMin] - $gap - $width}]
    } else {
      set x [expr {[$box xMax] + $gap}]
    }
    $inst setLocation $x [expr {$y - $height / 2}]
    incr macro_gates
  } elseif {[llength $xs]} {
    set x [expr {round(([tcl::mathop::+ {*}$xs]) / [llength $xs] - $width / 2)}]
    set y [expr {round(([tcl::mathop::+ {*}$ys]) / [llength $ys] - $height / 2)}]
    $inst setLocation $x $y
    incr register_gates
  }
}
utl::info FLW 22 "$register_gates clock gates moved to their registers, $macro_gates beside register files"
