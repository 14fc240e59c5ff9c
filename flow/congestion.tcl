set build $::env(BUILD)
read_db $build/9_grt.odb
source flow/setup.tcl

# GLOBAL ROUTE
# The heat map exists only in a GUI session, and only after a global route of its own, so
# the stage's settings are repeated here.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.35
set_global_routing_layer_adjustment M5-M7 0.10
global_route -allow_congestion
gui::dump_heatmap Routing $build/reports/9_grt_congestion.csv
exit
