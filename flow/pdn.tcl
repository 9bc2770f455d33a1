# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M8 and M9 carry power only, and the bumps land on M9. Their straps stand at half the bump pad's width, so
# that every pad covers two of its rail and no M7 strap runs far from an M8 one.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 8.1 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 8.1 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# default V6 and V8 arrays break the cut spacing rules, so the cut pitch is set
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# segment and journal macros
# The south row draws most of the power, so its macros get M5 straps at half the core pitch, joined to their M4
# supply pins. M6 keeps the core pitch there, because the east-west buses cross the row on M6.
define_pdn_grid -name row -voltage_domains CORE -macro -cells {fakeram_256x128} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid row -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid row -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid row -layers {M4 M5}
add_pdn_connect -grid row -layers {M5 M6}
add_pdn_connect -grid row -layers {M6 M7} -cut_pitch 0.078

# dirty lists and descriptor file
# These draw 4 to 6 mW each in 8 um wide macros, so their straps stand four times as dense as the core's on M5
# and twice as dense on M6.
define_pdn_grid -name small -voltage_domains CORE -macro -cells {fakeram7_256x32 fakeregfile_64x64} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid small -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.5
add_pdn_stripe -grid small -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.0
add_pdn_connect -grid small -layers {M4 M5}
add_pdn_connect -grid small -layers {M5 M6}
add_pdn_connect -grid small -layers {M6 M7} -cut_pitch 0.078
