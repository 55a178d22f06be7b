# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, the M9 straps are the supply pins, VDD and VSS columns 25 um apart under the bumps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
# M8 and M9 carry only power, so each rail has two straps of 2 um, the widest that the layers allow, in every
# row and column; the columns are centred on the core, and a bump's 16 um pad covers both straps of its column
add_pdn_stripe -grid core -layer M8 -width 2.0 -pitch 25.0 -offset 3.0 -nets VSS
add_pdn_stripe -grid core -layer M8 -width 2.0 -pitch 25.0 -offset 9.0 -nets VSS
add_pdn_stripe -grid core -layer M8 -width 2.0 -pitch 25.0 -offset 15.5 -nets VDD
add_pdn_stripe -grid core -layer M8 -width 2.0 -pitch 25.0 -offset 21.5 -nets VDD
add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch 50.0 -offset 5.16 -nets VSS
add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch 50.0 -offset 13.16 -nets VSS
add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch 50.0 -offset 30.16 -nets VDD
add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch 50.0 -offset 38.16 -nets VDD
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays between M6 and M7 and between M8 and M9 stand too close for the layout rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# srams, strapped on M5 across their M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.6 -pitch 2.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
