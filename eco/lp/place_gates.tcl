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

# reset port buffers
# Each reset pin also feeds the data input of the pclk synchronizer that
# samples it, and a port that meets logic needs a buffer. The flow's port
# buffering can leave the resets without one, so a buffer is added inside the
# core beside the pin wherever the pin's net has other loads than one buffer.
set reset_buffers 0
set core [$block getCoreArea]
foreach name {rst_n presetn} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue

  set buffer [odb::dbInst_create $block $port_buffer "reset_port_buffer_$name"]
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$port_buffer getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$port_buffer getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block "reset_port_net_$name"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  incr reset_buffers
}
utl::info FLW 24 "$reset_buffers reset ports given a buffer"
