# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The same straps as the other revisions' grid (flow/pdn.tcl), up to the M8
# and M9 mesh.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# histogram register files
define_pdn_grid -name histogram -macro -cells fakeregfile_32x46 -voltage_domains CORE -halo 0.2
add_pdn_stripe -grid histogram -layer M5 -width 0.12 -spacing 0.6 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid histogram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_stripe -grid histogram -layer M7 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_connect -grid histogram -layers {M4 M5}
add_pdn_connect -grid histogram -layers {M5 M6}
add_pdn_connect -grid histogram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid histogram -layers {M7 M8}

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
