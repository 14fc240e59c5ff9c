read_db $::env(DATABASE)
source flow/setup.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# PARASITICS
# A routed database is timed from its SPEF for each corner, a placed one by estimate.
if {[info exists ::env(SPEF)]} {
  foreach corner {ss ff} {
    read_spef -corner $corner [string map [list CORNER $corner] $::env(SPEF)]
  }
} else {
  set_routing_layers -signal M2-M7 -clock M4-M7
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_constraints

# SINKS
# Arrivals are midway between early and late, as the SDC's mean arrival takes them.
set latencies [dict get [::clock_arrival::latencies {}] clk]
set period [get_property [get_clocks clk] period]
set limit [expr {max(30.0, 0.05 * $period)}]

set port_registers {}
foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -flat -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells]] {
  dict set port_registers [get_full_name $cell] 1
}

# A register's branch is named by the clock gate above it, or "free" for the ungated tree.
proc branch {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set from ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set from [$iterm getInst]
      }
    }
    if {$from eq ""} {
      return free
    }
    if {[string match ICG* [[$from getMaster] getName]]} {
      return [$from getName]
    }
    set net [[$from findITerm A] getNet]
  }
  return free
}

set branches {}
dict for {pin corners} $latencies {
  dict set branches $pin [branch $pin]
}

proc summary {label values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "  %-22s %5d  min %6.1f  mean %6.1f  max %6.1f  skew %5.1f ps" $label [llength $values] \
    [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
  return $mean
}

foreach corner {ss ff} {
  set registers {}
  set macros {}
  set at_ports {}
  dict for {pin corners} $latencies {
    if {![dict exists $corners $corner]} continue
    set time [expr {1e12 * [dict get $corners $corner]}]
    set name [get_full_name $pin]
    set inst [get_full_name [$pin instance]]
    if {[[[$pin instance] cell] name] eq "fakeregfile_64x64"} {
      lappend macros $time
    } else {
      lappend registers $time
      if {[dict exists $port_registers $inst]} {
        lappend at_ports [list $time $name]
      }
    }
  }

  puts "corner $corner, clk period [format %.1f $period] ps"
  set mean [summary "register clock pins" $registers]
  set groups {}
  dict for {pin corners} $latencies {
    if {[dict exists $corners $corner] && [[[$pin instance] cell] name] ne "fakeregfile_64x64"} {
      dict lappend groups [dict get $branches $pin] [expr {1e12 * [dict get $corners $corner]}]
    }
  }
  set spread {}
  dict for {group values} $groups {
    lappend spread [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $group [llength $values]]
  }
  set spread [lsort -real -index 0 $spread]
  foreach entry [concat [lrange $spread 0 2] [lrange $spread end-2 end]] {
    lassign $entry value group count
    puts [format "  branch %-40s %4d registers, mean %6.1f ps" $group $count $value]
  }
  if {[dict exists $groups free]} {
    set free [dict get $groups free]
    puts [format "  free-running registers mean %+.1f ps against all" [expr {[tcl::mathop::+ {*}$free] / [llength $free] - $mean}]]
  }
  set macro_mean [summary "macro clock pins" $macros]
  puts [format "  macro mean against register mean %+.1f ps" [expr {$macro_mean - $mean}]]

  set worst 0.0
  set worst_pin ""
  set over 0
  foreach entry $at_ports {
    lassign $entry time name
    set off [expr {abs($time - $mean)}]
    if {$off > $worst} {
      set worst $off
      set worst_pin "$name at [format %.1f $time]"
    }
    if {$off > $limit} {
      incr over
    }
  }
  puts [format "  port registers %d, worst %.1f ps from the mean (%s), limit %.1f ps, %d over" \
    [llength $at_ports] $worst $worst_pin $limit $over]
}

# SLEW
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1
