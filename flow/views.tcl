set build $::env(BUILD)
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
source $platform/liberty_suppressions.tcl

# LIBERTY
# One corner a session: with both loaded, the fast model takes the slow clock-to-output.
set process [dict get {ss SS ff FF} $corner]
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_db $build/final.odb
read_spef $build/views/urbino_fpu_$corner.spef

# CONSTRAINTS
# The input driver is left out, because the model would count it into every arc and the
# top brings its own drivers.
set ::clock_tree_built 1
read_sdc $build/views/urbino_fpu.func.sdc
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -library_name urbino_fpu_$corner -cell_name urbino_fpu $build/views/urbino_fpu_$corner.lib
if {$corner eq "ss"} {
  write_sdc -no_timestamp $build/views/urbino_fpu.sdc
  write_abstract_lef -bloat_occupied_layers $build/views/urbino_fpu.lef
}
