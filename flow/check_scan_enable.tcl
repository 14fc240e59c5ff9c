read_db $::env(DATABASE)
source flow/setup.tcl
source $platform/setRC.tcl

# PARASITICS
# A final database is timed from its extraction with the tree built, a placed one by
# estimate with an ideal clock.
if {[info exists ::env(SPEF)]} {
  foreach corner {ss ff} {
    read_spef -corner $corner $::env(SPEF)
  }
  set ::clock_tree_built 1
} else {
  set_routing_layers -signal M2-M7 -clock M4-M7
  estimate_parasitics -placement
}

utl::teeStringBegin
read_sdc constraints/urbino_fpu.shift.sdc
if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} [utl::teeStringEnd] warning]} {
  error "constraints: $warning"
}

# SCAN ENABLE
# The shift constraints must time scan_en to every scan flop and clock gate that it
# reaches, for setup and hold at both corners. The slack is printed for the record and
# judged by the sign-off, since a placed database has no scan_en tree yet.
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set sinks {}
foreach cell [get_fanout -from [get_ports scan_en] -flat -endpoints_only -only_cells] {
  set name [get_full_name $cell]
  if {[dict exists $registers $name] || [string match ICG* [get_property $cell ref_name]]} {
    lappend sinks $name
  }
}
puts "scan_en reaches [llength $sinks] registers and clock gates"

set failed [expr {[llength $sinks] == 0}]
foreach corner {ss ff} {
  foreach side {max min} check {setup hold} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $side -corner $corner \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set timed {}
    set worst ""
    foreach path $paths {
      dict set timed [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    set untimed [lmap name $sinks {expr {[dict exists $timed $name] ? [continue] : $name}}]
    if {$worst eq ""} {
      puts "FAIL  scan_en has no $check path at $corner"
      set failed 1
    } elseif {[llength $untimed] > 0} {
      puts "FAIL  scan_en $check at $corner leaves [llength $untimed] of [llength $sinks] untimed, [lindex $untimed 0] first"
      set failed 1
    } else {
      puts [format "ok    scan_en %s at %s is timed to all %d, worst slack %+.1f ps at %s" $check $corner \
        [llength $sinks] [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
    }
  }
}
if {$failed} {
  error "scan_en is not timed in shift mode"
}
