set build $::env(BUILD)
read_db $build/4_scan.odb
source flow/setup.tcl
source $platform/setRC.tcl
read_constraints
check_constraints

# ROUTING LAYERS
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL PLACEMENT
# Synthesis buffers go first, since repair after placement rebuilds every tree it needs.
remove_buffers
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

connect_supplies
write_db $build/5_place.odb

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
