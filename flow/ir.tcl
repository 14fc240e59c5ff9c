set build $::env(BUILD)
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
source $platform/liberty_suppressions.tcl

# LIBERTY
# One corner a session, as for the timing views.
set process [dict get {ss SS ff FF} $corner]
set supply [dict get {ss 0.63 ff 0.77} $corner]
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_db $build/final.odb
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc constraints/urbino_fpu.func.sdc

# ACTIVITY
# A pin that the workload's file does not name falls back to the tool's default activity,
# so more than 5% of them stops the stage.
read_vcd -scope workload_trace/bench/dut $build/activity/workload.vcd
utl::teeStringBegin
report_activity_annotation
set log [utl::teeStringEnd]
if {![regexp {unannotated\s+(\d+)} $log -> unannotated]} {
  error "activity: cannot read the annotation report"
}
set annotated 0
regexp {vcd\s+(\d+)} $log -> annotated
set share [expr {100.0 * $annotated / ($annotated + $unannotated)}]
puts [format "activity annotated on %.1f%% of %d pins" $share [expr {$annotated + $unannotated}]]
if {$share < 95} {
  error "activity: only $share% of the pins are annotated"
}

# POWER
file mkdir $build/reports
report_power -digits 4 > $build/reports/power_$corner.rpt
report_power -digits 4

# IR DROP
# The platform gives M8 and M9 no resistance, which stops the analysis (PSM-0021), so
# they get the extraction rules' figures. Each register file draws its typical-only
# model's power with the specification's 1.5 mW on top, to stay on the high side.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach inst [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64" *] {
  set model [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr {$model + 1.5e-3}]
}
utl::teeStringBegin
foreach net {VDD VSS} {
  analyze_power_grid -net $net -error_file $build/reports/ir_${corner}_$net.errors \
    -voltage_file $build/reports/ir_${corner}_$net.csv
}
set log [utl::teeStringEnd]
set report [open $build/reports/ir_$corner.rpt w]
puts $report $log
close $report
