set build $::env(BUILD)
read_db $build/10_route.odb
source flow/setup.tcl
source $platform/setRC.tcl
set ::clock_tree_built 1
read_constraints

# PARASITICS
# The routed wires are judged from their extraction. It is read from the file that
# flow/eco_extract.tcl wrote in a session of its own, because extraction drops the
# router's patches from the database that it runs on.
foreach corner {ss ff} {
  read_spef -corner $corner $build/10_route.spef
}
report_check_types -max_slew -max_capacitance -violators -digits 1

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# DESIGN REPAIR
# Global route estimated some long nets faster than their detailed routes came out, so
# slew is repaired again on the extracted wires. The resizer keeps the extracted
# parasitics of every net that it leaves alone.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.35
set_global_routing_layer_adjustment M5-M7 0.10
global_route -start_incremental
repair_design

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] cells added or resized by design repair"
if {[llength $changed] == 0} {
  write_db $build/10_eco_route.odb
  return
}

# LEGALIZATION
# Only the added and resized cells may move, so every other cell is locked while
# the placer runs.
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTE
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $nets} {
      lappend nets $net
    }
  }
}

# Cells that an earlier try of this ECO stopped on get their nets rerouted as well.
set reroute {}
if {[info exists ::env(ECO_REROUTE)]} {
  set reroute [regexp -all -inline {\S+} $::env(ECO_REROUTE)]
}
foreach name $reroute {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name to reroute"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $nets} {
      lappend nets $net
    }
  }
}
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $nets] nets routed again"
global_route -end_incremental -resistance_aware

# The router of an ECO session computes access only for the pins that it finds new, and
# stopped with DRT-1231 on an untouched flop's pin when it ripped up that pin's net. A
# full pin access on the routed database first finds access for every cell pin.
pin_access
detailed_route -output_drc $build/reports/10_eco_route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

if {![design_is_routed]} {
  error "unrouted nets remain"
}
connect_supplies
write_db $build/10_eco_route.odb
