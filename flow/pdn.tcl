set build $::env(BUILD)
read_db $build/2_floorplan.odb
source flow/setup.tcl

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and the M5/M6 straps are the platform's. M7 joins M6 to the M8/M9 mesh that
# carries the core's power, and the block's supply pins are its M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays above M6 break the cut spacing of the rule deck, so these pitches
# are set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# The register files have their supply pins on M4. One core M5 strap pair over a macro
# left 3.5% of static drop at its pins, so each macro gets six M5 pairs of its own, kept
# 1.2 um clear of the pin edge on either orientation, and M7 straps that take its current
# straight to M8.
define_pdn_grid -name regfile -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 1.2 -number_of_straps 6
add_pdn_stripe -grid regfile -layer M7 -width 0.544 -spacing 0.448 -pitch 4.32 -offset 1.5
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
add_pdn_connect -grid regfile -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid regfile -layers {M7 M8}

pdngen

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb
