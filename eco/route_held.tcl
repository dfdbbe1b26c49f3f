# Routes the nets that an ECO connected anew, with every other net held.
# The router otherwise moves neighbouring wires and clock trunks to make
# way, so each held net's wiring becomes special wiring here, where the
# router cannot move it. Only the routed nets are taken back from this
# session.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(HELD_DEF_IN)
set block [ord::get_db_block]

set changed [dict create]
set list [open $::env(HELD_NETS)]
foreach name [read $list] {
  dict set changed $name 1
}
close $list

# held wiring
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
utl::info FLW 80 "$held nets held, [dict size $changed] to route"

# changed nets
source $::env(FASTROUTE_TCL)
global_route -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_STEM)_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
set open 0
dict for {name flag} $changed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    utl::error FLW 81 "changed net $name is not a routable net here"
  }
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open
  }
}
if {$violations > 0 || $open > 0} {
  utl::error FLW 82 "$violations router violations, $open changed nets without wiring"
}
write_def $::env(HELD_DEF_OUT)
