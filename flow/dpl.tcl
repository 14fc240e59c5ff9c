set build $::env(BUILD)
read_db $build/6_stitch.odb
source flow/setup.tcl
source $platform/setRC.tcl
read_constraints
check_constraints

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
estimate_parasitics -placement

# DESIGN REPAIR
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
optimize_mirroring
check_placement -verbose

connect_supplies
write_db $build/7_dpl.odb

# REPORTS
# Setup binds at SS and hold at FF, so the worst of both corners is reported for each.
estimate_parasitics -placement
file mkdir $build/reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $build/reports/7_dpl_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $build/reports/7_dpl_hold.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
