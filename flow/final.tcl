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

# IR DROP
# The platform gives M8 and M9 no resistance, which stops the analysis (PSM-0021), so
# they get the extraction rules' figures. Activity here is the tool's default, not the
# workload's, so the drop is a guide only.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0
foreach inst [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64" *] {
  set_pdnsim_inst_power -inst [get_full_name $inst] -power 1.5e-3
}
analyze_power_grid -net VDD -corner ss -error_file $build/reports/final_ir_VDD.rpt
analyze_power_grid -net VSS -corner ss -error_file $build/reports/final_ir_VSS.rpt
report_power -scene ss
