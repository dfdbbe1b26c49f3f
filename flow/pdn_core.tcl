# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Signals use M1 to M7, so the supply reaches the M8 and M9 mesh through M7
# straps over the M5 and M6 straps. With twice these pitches, M5 at 5.4 um and
# the mesh at 21.6 um, the mean drop at TT was four times as large. M8 has
# half the pitch of M9, so that every register file is crossed by at least
# two M8 straps of each rail, also those east of the last M9 strap.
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

# The kit's via arrays break the spacing rules above M6: cuts between M6 and
# M7 need a pitch of 0.078 um, and between M8 and M9 of 0.114 um.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid
# The register files have their supplies on M4 stripes inside the outline, so
# M5 straps cross every macro and join those stripes. A histogram register file
# draws about 12 mA at sign-off, too much for the three M6 straps and the one M7
# strap of the core that cross it, so its grid has its own M6 and M7 at half
# their pitch, joined to M8.
define_pdn_grid -name histogram -macro -cells fakeregfile_32x46 -voltage_domains CORE -halo 0.2
add_pdn_stripe -grid histogram -layer M5 -width 0.12 -spacing 0.6 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid histogram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_stripe -grid histogram -layer M7 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_connect -grid histogram -layers {M4 M5}
add_pdn_connect -grid histogram -layers {M5 M6}
add_pdn_connect -grid histogram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid histogram -layers {M7 M8}
