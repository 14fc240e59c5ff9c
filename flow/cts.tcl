set build $::env(BUILD)
read_db $build/7_dpl.odb
source flow/setup.tcl
source $platform/setRC.tcl
read_constraints
check_constraints

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
# The platform estimates clock wires at M2-like resistance, and the tree is routed on M4
# to M7, so the tree is built and timed with M5's figures.
set_wire_rc -clock -layer M5

# TIE CELLS
# Synthesis left single tie cells driving up to 216 pins across the tree, far over the
# slew limit, so each load gets a tie cell of its own.
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# RESET INTO ISSUE_READY
# The AND of rst_n into issue_ready was fed from the far end of the reset tree. It moves
# next to the issue_ready pin and takes rst_n from a buffer of its own at the port, and
# that branch is kept out of repair.
set ready_net [[$block findBTerm issue_ready] getNet]
set port_buffer [[driver $ready_net] getInst]
set chain {}
set gate [[driver [[$port_buffer findITerm A] getNet]] getInst]
while {[is_buffer $gate]} {
  lappend chain [$gate getName]
  set gate [[driver [[$gate findITerm A] getNet]] getInst]
}

# Only buffers and inverters may stand between the port and the gate. The pin that
# takes the new branch is the input of the cell on that path nearest the port.
set rst_net [[$block findBTerm rst_n] getNet]
set target ""
foreach input [$gate getITerms] {
  if {![$input isInputSignal]} continue
  set pin $input
  set moved [list $gate]
  set reach $pin
  while {[$pin getNet] ne $rst_net && [driver [$pin getNet]] ne ""} {
    set inst [[driver [$pin getNet]] getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} break
    set pin [$inst findITerm A]
    if {![is_buffer $inst]} {
      lappend moved $inst
      set reach $pin
    }
  }
  if {[$pin getNet] eq $rst_net} {
    set target $reach
    break
  }
}
if {$target eq ""} {
  error "no input of [$gate getName] comes from rst_n"
}
puts "issue_ready gate [$gate getName], rst_n enters at [[$target getInst] getName]/[[$target getMTerm] getName], buffers [join $chain]"

lassign [$port_buffer getLocation] ready_x ready_y
foreach inst $moved {
  $inst setLocation [expr {$ready_x + $dbu}] $ready_y
}
if {[llength $chain] > 0} {
  remove_buffers {*}$chain
}

set rst_port ""
foreach iterm [$rst_net getITerms] {
  set rst_port [$iterm getInst]
}
set branch_net [odb::dbNet_create $block rst_n_ready]
set branch [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] rst_n_ready_buffer]
[$branch findITerm A] connect $rst_net
[$branch findITerm Y] connect $branch_net
$target disconnect
$target connect $branch_net
$branch setLocation {*}[$rst_port getLocation]
$branch setPlacementStatus PLACED
connect_supplies
set_dont_touch [get_cells rst_n_ready_buffer]
set_dont_touch [get_nets rst_n_ready]
foreach inst $moved {
  set_dont_touch [get_cells [$inst getName]]
}
detailed_placement
estimate_parasitics -placement
report_checks -from [get_ports rst_n] -to [get_ports issue_ready] -format full -digits 1

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, which arrives well before the
# registers, so the register files' clock pins are taken off the clock for the build.
# Each macro then gets a buffer of its own beside its pins, hung on the ungated register
# tree at the level that brings its clock 10 ps ahead of the registers' mean at SS.
# At the leaves the macros came 95 ps late, and their inputs from the pins could not
# be repaired for hold.
set clock_net [[$block findBTerm clk] getNet]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {wclk rclk} {
    set iterm [$inst findITerm $name]
    if {[$iterm getNet] ne $clock_net} {
      error "[$inst getName]/$name is not on the clock net"
    }
    $iterm disconnect
  }
  lappend macros $inst
}

# CLOCK TREE
# Dummy loads stay off: the builder picks an SLVT inverter for them and then finds no
# master for it (CTS-0118).
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

set leaves {}
set nets [list $clock_net]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        incr registers
      } elseif {[is_buffer $inst]} {
        lappend next [[$inst findITerm Y] getNet]
      }
    }
    if {$registers > 0 && [driver $net] ne ""} {
      lappend leaves $net
    }
  }
  set nets $next
}
set clock_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set macro_buffers {}
foreach inst $macros {
  lassign [[$inst findITerm wclk] getAvgXY] found x y
  set best ""
  foreach net $leaves {
    lassign [[[driver $net] getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set name [string map {.macro .clock} [$inst getName]]
  set buffer [odb::dbInst_create $block $clock_buffer ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$inst findITerm wclk] connect $net
  [$inst findITerm rclk] connect $net
  $buffer setLocation [expr {[$inst getOrient] eq "MY" ? [[$inst getBBox] xMax] + 4 * $dbu : [[$inst getBBox] xMin] - 5 * $dbu}] $y
  $buffer setPlacementStatus PLACED
  set levels {}
  set level [[[driver $best] getInst] findITerm A]
  while {$level ne ""} {
    lappend levels [$level getNet]
    set from [driver [$level getNet]]
    set level [expr {$from eq "" ? "" : [[$from getInst] findITerm A]}]
  }
  lappend macro_buffers [list $inst $buffer $levels]
}
connect_supplies

proc macro_arrival {inst corner} {
  sta::worst_slack_cmd max
  set pin [get_pins [$inst getName]/wclk]
  return [expr {1e12 * [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk $corner]}]
}

# TIMING AGAIN
# The port budgets count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
foreach entry $macro_buffers {
  lassign $entry inst buffer levels
  [$buffer findITerm A] connect [lindex $levels 0]
}
read_constraints
check_constraints
estimate_parasitics -placement

# GATED BRANCHES
# In every tree so far the gated branches came 40 to 50 ps ahead of the free-running
# registers, and rst_n makes nearly every flop a port register, which must stay within
# 5% of the period of the mean. Each clock gate whose registers lead the free-running
# ones gets buffers at its clock pin, one more in each round while the lead is over half
# a buffer delay.
proc gate_of {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {1} {
    set from [driver $net]
    if {$from eq ""} {
      return free
    }
    set inst [$from getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

set gates {}
foreach pin [sta::all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] ne "fakeregfile_64x64"} {
    dict set gates [get_full_name $pin] [gate_of $pin]
  }
}

proc branch_leads {gates} {
  set sums {}
  set counts {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set group [dict get $gates [get_full_name $pin]]
    if {![dict exists $sums $group]} {
      dict set sums $group 0.0
    }
    dict set sums $group [expr {[dict get $sums $group] + 1e12 * [dict get $corners ss]}]
    dict incr counts $group
  }
  set free [expr {[dict get $sums free] / [dict get $counts free]}]
  set leads {}
  dict for {group sum} $sums {
    if {$group ne "free"} {
      dict set leads $group [expr {$free - $sum / [dict get $counts $group]}]
    }
  }
  return $leads
}

set delay_buffer BUFx4_ASAP7_75t_L
set buffer_delay 15.0
set added 0
for {set round 1} {$round <= 4} {incr round} {
  set leads [branch_leads $gates]
  set values [dict values $leads]
  puts [format "round %d: %d gated branches lead the free-running registers by %.1f ps on average, %.1f ps at most" \
    $round [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
  set early {}
  dict for {gate lead} $leads {
    if {$lead > $buffer_delay / 2} {
      lappend early $gate
    }
  }
  if {[llength $early] == 0} break
  foreach gate $early {
    set pin [[$block findInst $gate] findITerm CLK]
    lassign [$pin getAvgXY] found x y
    incr added
    insert_buffer -buffer_cell $delay_buffer -net [get_nets [[$pin getNet] getName]] -load_pins [get_pins $gate/CLK] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clock_delay_$added -net_name clock_delay_$added
  }
  connect_supplies
  estimate_parasitics -placement
}
puts "$added delay buffers at clock gate pins"

set target [expr {[mean_clock_arrival clk ss] - 10.0}]
foreach entry $macro_buffers {
  lassign $entry inst buffer levels
  foreach net $levels {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set arrival [macro_arrival $inst ss]
    if {$arrival <= $target} break
  }
  puts [format "%s clocked from %s at %.1f ps, target %.1f ps" [$inst getName] [$net getName] $arrival $target]
}

detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The tree and the macro clocks take half an hour, so the database is kept here too.
write_db $build/8_cts_tree.odb

# TIMING REPAIR
# Repair is bounded, because with 40 ps of margin it ran for 20 minutes on its first
# endpoints without a progress line.
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 50 -max_iterations 2000
repair_timing -hold -hold_margin 8
detailed_placement
optimize_mirroring
check_placement -verbose

connect_supplies
write_db $build/8_cts.odb

# REPORTS
estimate_parasitics -placement
file mkdir $build/reports
foreach corner {ss ff} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded -digits 1 > $build/reports/8_cts_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded -digits 1 > $build/reports/8_cts_hold_$corner.rpt
  set scene [sta::find_scene $corner]
  puts [format "%s setup %.1f ps, tns %.1f ps, hold %.1f ps" $corner [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
report_design_area
