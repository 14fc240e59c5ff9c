set build $::env(BUILD)
set mode $::env(MODE)
set corner $::env(CORNER)
source flow/handoff_liberty.tcl

# LIBERTY
# One corner a session, as for the timing views.
read_corner $corner
read_db $build/final.odb
read_spef $build/final.spef

# CONSTRAINTS
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc constraints/urbino_fpu.$mode.sdc
if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} [utl::teeStringEnd] warning]} {
  error "constraints: $warning"
}

# SUMMARY
set name $build/handoff/urbino_fpu_timing_${mode}_$corner.rpt
set mean [mean_clock_arrival clk]
set report [open $name w]
puts $report "urbino_fpu, mode $mode, corner $corner: final.odb, final.spef, constraints/urbino_fpu.$mode.sdc"
puts $report [format "clk period %.1f ps, mean register clock arrival %.1f ps" [get_property [get_clocks clk] period] $mean]
foreach {check side} {setup max hold min} {
  puts $report [format "%-5s worst %+7.1f ps, total %.1f ps, %d violating endpoints" $check \
    [expr {1e12 * [sta::worst_slack_cmd $side]}] [expr {1e12 * [sta::total_negative_slack_cmd $side]}] \
    [sta::endpoint_violation_count $side]]
}
puts $report ""
close $report

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 >> $name
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 >> $name

# BUDGETS
# The timer gives no port delay back, so the budgets are read from the constraints as the
# timer writes them, where each port has a line of its own.
set written [file tempfile path .sdc]
close $written
write_sdc -no_timestamp $path
set written [open $path]
set budgets {}
foreach line [split [read $written] \n] {
  if {[regexp {^set_(?:input|output)_delay (\S+) .* -(max|min) .*\[get_ports \{([^\}]+)\}\]$} $line -> value side port]} {
    dict set budgets $port $side [format %.1f $value]
  } elseif {[string match set_*put_delay* $line]} {
    error "budgets: cannot read $line"
  }
}
close $written
file delete $path

# PORTS
# Each port's worst path at this corner, and the clock arrival of the register at its
# other end against the mean of all registers, midway between early and late as the SDC
# takes the mean.
proc arrival {pin} {
  set times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
  return [expr {1e12 * [lindex [dict values $times] 0]}]
}

proc far_end {end input} {
  if {$input} {
    if {[$end is_output_delay]} {
      return [list "port [get_full_name [$end pin]]" -]
    }
    set pin [[$end target_clk_path] pin]
  } else {
    # An output's path runs back into the clock tree, so the launching register is the
    # first clock pin behind the port.
    foreach pin [lrange [[$end path] pins] 1 end] {
      if {[$pin is_top_level_port]} {
        return [list "port [get_full_name $pin]" -]
      }
      if {[sta::is_clock $pin]} {
        break
      }
    }
  }
  return [list [get_full_name $pin] [format %+.1f [expr {[arrival $pin] - $::mean}]]]
}

set table [open $build/handoff/urbino_fpu_ports_${mode}_$corner.tsv w]
puts $table [format "# mode %s, corner %s, mean register clock arrival %.1f ps" $mode $corner $mean]
puts $table [join {port direction max_ps min_ps setup_ps setup_end setup_clock_ps hold_ps hold_end hold_clock_ps} \t]
set ports {}
foreach object [all_inputs -no_clocks] {
  lappend ports [list [get_full_name $object] $object input]
}
foreach object [all_outputs] {
  lappend ports [list [get_full_name $object] $object output]
}
foreach entry [lsort -dictionary -index 0 $ports] {
  lassign $entry port object direction
  set input [expr {$direction eq "input"}]
  set row [list $port $direction]
  foreach side {max min} {
    lappend row [expr {[dict exists $budgets $port $side] ? [dict get $budgets $port $side] : "-"}]
  }
  foreach side {max min} {
    set flag [expr {$input ? "-from" : "-to"}]
    set worst ""
    foreach end [find_timing_paths $flag $object -path_delay $side] {
      if {$worst eq "" || [$end slack] < [$worst slack]} {
        set worst $end
      }
    }
    if {$worst ne ""} {
      lappend row [format %+.1f [expr {1e12 * [$worst slack]}]] {*}[far_end $worst $input]
    } elseif {[set value [sta::pin_case_logic_value [sta::get_port_pin $object]]] in {0 1}} {
      lappend row - "constant $value" -
    } else {
      lappend row - "no path" -
    }
  }
  puts $table [join $row \t]
}
close $table
