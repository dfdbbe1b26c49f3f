# supplies, core grid and histogram register files
source [file join [file dirname [info script]] pdn_core.tcl]

# M6 is the only horizontal layer over a track store, and the stores stand
# between the pair logic and their pin channels. Their grid keeps M6 at the
# core's pitch, which still gives a store five M6 straps of each rail.
define_pdn_grid -name stores -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo 0.2
add_pdn_stripe -grid stores -layer M5 -width 0.12 -spacing 0.6 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid stores -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid stores -layer M7 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_connect -grid stores -layers {M4 M5}
add_pdn_connect -grid stores -layers {M5 M6}
add_pdn_connect -grid stores -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid stores -layers {M7 M8}
