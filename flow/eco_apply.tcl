set build $::env(BUILD)
read_db $build/10_eco_route.odb
source flow/setup.tcl

# CHANGES
set block [ord::get_db_block]
set db [ord::get_db]

set applied 0

proc swap_master {name master} {
  [$::block findInst $name] swapMaster [$::db findMaster $master]
  incr ::applied
}

source $build/10_eco_changes.tcl
puts "eco: $applied changes applied to the routed database"

check_placement -verbose
connect_supplies
write_db $build/10_eco.odb
