set build $::env(BUILD)
read_db $build/11_fill.odb
source flow/setup.tcl
source $platform/setRC.tcl
connect_supplies

# DATABASE
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match {*WELLTAP} [$master getType]] || [string match FILLER* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/final.v

# PARASITICS
# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/final.spef
}
set ::clock_tree_built 1
read_constraints
check_constraints

# REPORTS
file mkdir $build/reports
foreach corner {ss ff} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded -digits 1 > $build/reports/final_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded -digits 1 > $build/reports/final_hold_$corner.rpt
  set scene [sta::find_scene $corner]
  puts [format "%s setup %.1f ps, tns %.1f ps, hold %.1f ps" $corner [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
report_design_area
