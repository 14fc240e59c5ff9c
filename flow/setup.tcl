set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

source $platform/liberty_suppressions.tcl

# CORNERS
# Setup is repaired at SS and hold at SS and FF. SLVT is loaded for repair only, and the
# register file has one typical view, which serves both corners.
define_corners ss ff
foreach corner {ss ff} process {SS FF} {
  foreach vt {LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
}

# CELLS
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFHQN* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*}]

# CONSTRAINTS
# A warning while the constraints are read (a name that matches nothing) stops the stage,
# and so does an endpoint left unconstrained.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc flow/flow.sdc
  set log [utl::teeStringEnd]
  if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $log warning]} {
    error "constraints: $warning"
  }
}

proc check_constraints {} {
  utl::teeStringBegin
  check_setup -unconstrained_endpoints -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks
  set log [string trim [utl::teeStringEnd]]
  if {$log ne ""} {
    error "check_setup: $log"
  }
}

# SUPPLIES
# Cells added by repair join the supplies here, and a cell left without one stops the stage.
proc connect_supplies {} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are not connected"
  }
}
