set build $::env(BUILD)
read_db $build/8_cts.odb
source flow/setup.tcl
source $platform/setRC.tcl
set ::clock_tree_built 1
read_constraints
check_constraints

# ROUTING LAYERS
# M2 and M3 carry the pin access and local wiring, and M5 to M7 were nearly empty, so
# the lower layers give up capacity to push long wires up where they are faster.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.35
set_global_routing_layer_adjustment M5-M7 0.10

# GLOBAL ROUTE
file mkdir $build/reports
global_route -congestion_report_file $build/reports/9_grt_congestion.rpt -resistance_aware -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# DESIGN REPAIR
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file $build/reports/9_grt_congestion_design.rpt

# TIMING REPAIR
# Setup binds at SS and hold at both corners, and both are loaded, so one pass
# repairs against each. Setup repair is bounded, because an unbounded run spent 17
# minutes on its first endpoints here.
# Hold is repaired to 15 ps, because detailed routing took up to 11.4 ps from the
# endpoints that it left under 10 ps at FF, and the placement after repair up to 2.8 ps
# (flow/hold_gap.tcl, run hold-1).
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 50 -max_iterations 1000
repair_timing -hold -hold_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file $build/reports/9_grt_congestion_timing.rpt
check_placement -verbose

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this only records that.
check_antennas

connect_supplies
write_db $build/9_grt.odb

# REPORTS
estimate_parasitics -global_routing
foreach corner {ss ff} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded -digits 1 > $build/reports/9_grt_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded -digits 1 > $build/reports/9_grt_hold_$corner.rpt
  set scene [sta::find_scene $corner]
  puts [format "%s setup %.1f ps, tns %.1f ps, hold %.1f ps" $corner [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
report_design_area
