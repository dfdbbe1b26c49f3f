# supplies, core grid and histogram register files
source [file join [file dirname [info script]] .. .. flow pdn_core.tcl]

# track stores
# The stores stand in stacked pairs 0.08 um apart. With the full halo on both,
# the two halos overlap, and each grid stops its M5 straps short of the other
# store, which left the lowest M4 VSS strip of each upper store without a via.
# Each store therefore gets a grid of its own, whose halo on a side that faces
# another register file is cut to less than half the gap.
set store_halo 0.2
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach store $macros {
  if {[[$store getMaster] getName] ne "fakeregfile_64x64"} continue
  set box [$store getBBox]
  set below $store_halo
  set above $store_halo
  foreach other $macros {
    if {$other eq $store} continue
    set other_box [$other getBBox]
    if {[$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} continue
    set gap_above [ord::dbu_to_microns [expr {[$other_box yMin] - [$box yMax]}]]
    set gap_below [ord::dbu_to_microns [expr {[$box yMin] - [$other_box yMax]}]]
    if {$gap_above >= 0 && $gap_above < 2 * $store_halo} {
      set above [expr {min($above, $gap_above / 2 - 0.01)}]
    }
    if {$gap_below >= 0 && $gap_below < 2 * $store_halo} {
      set below [expr {min($below, $gap_below / 2 - 0.01)}]
    }
  }
  set grid [$store getName]
  define_pdn_grid -name $grid -macro -instances "^[string map {. \\.} $grid]\$" -voltage_domains CORE \
    -halo [list $store_halo $below $store_halo $above]
  utl::info FLW 94 "grid of $grid: halo [format %.3f $below] um below, [format %.3f $above] um above"

  # M6 is the only horizontal layer over a track store, and the stores stand
  # between the pair logic and their pin channels, so M6 keeps the core's pitch.
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.6 -pitch 2.16 -offset 0.5
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
  add_pdn_stripe -grid $grid -layer M7 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M7 M8}
}
