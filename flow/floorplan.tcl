set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7

# TECHNOLOGY
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# NETLIST
# The netlist is linked against the LEF masters, and Liberty follows with the corners.
suppress_message ORD 2011
read_verilog $build/synth.v
link_design urbino_fpu
source flow/setup.tcl
read_constraints
check_constraints

# OUTLINE
# The outline is frozen with the RTL. The core was sized for the frozen RTL at 46% of cells
# and macros, in whole rows (0.27 um) and sites (0.054 um). The core corner sits 2.16 um in
# from the west and south edges, where rows and M4 tracks meet, so macros placed on that
# pitch from the core corner keep their pins on track. The die is 1.5 times as wide as
# tall, which leaves 2.16 um on the east edge and 0.738 um on the north edge.
set width 184.302
set height 122.85
set margin 2.16
set die_width [expr {$width + 2 * $margin}]
set die_height [format %.3f [expr {$die_width / 1.5}]]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts "cells and macros [format %.0f $area] um2, core [format %.2f $width] x [format %.2f $height] um, [format %.1f [expr {100.0 * $area / $width / $height}]]%"

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $platform/openRoad/make_tracks.tcl

write_db $build/2_1_outline.odb
