# Hold slack at every endpoint near zero, from global-route parasitics before routing,
# or from extraction after routing and after the ECO. Comparing them gives the margin
# that the repair before routing must leave.
set build $::env(BUILD)
set stage $::env(STAGE)
set output $::env(OUTPUT)

set database [dict get {grt 9_grt route 10_route final final} $stage]
read_db $build/$database.odb
source flow/setup.tcl
source $platform/setRC.tcl
set ::clock_tree_built 1
read_constraints

# PARASITICS
# The global routes are not kept in the database, so they are rebuilt with the stage's
# own layer settings.
if {$stage eq "grt"} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3 0.45
  set_global_routing_layer_adjustment M4 0.35
  set_global_routing_layer_adjustment M5-M7 0.10
  global_route -resistance_aware
  estimate_parasitics -global_routing
} else {
  foreach corner {ss ff} {
    read_spef -corner $corner $build/$database.spef
  }
}

# ENDPOINTS
set file [open $output w]
puts $file "corner,endpoint,slack_ps"
foreach corner {ss ff} {
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 40] {
    puts $file [format "%s,%s,%.2f" $corner [get_full_name [[$path_end path] pin]] [expr {1e12 * [$path_end slack]}]]
  }
}
close $file
