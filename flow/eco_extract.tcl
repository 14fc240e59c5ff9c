set build $::env(BUILD)
read_db $build/10_route.odb
source flow/setup.tcl
source $platform/setRC.tcl

# PARASITICS
# ASAP7 has one set of extraction rules, so both corners read the same SPEF. The
# database of this session is not saved, because extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/10_route.spef
