set build $::env(BUILD)
read_db $build/10_eco_route.odb
source flow/setup.tcl
source $platform/setRC.tcl
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]

# PARASITICS
# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/10_eco_route.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/10_eco_route.spef
}

proc slack_summary {} {
  set result {}
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
    set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
    puts [format "%s setup %.1f ps, tns %.1f ps, hold %.1f ps" $corner $setup \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] $hold]
    lappend result $setup $hold
  }
  return $result
}

proc slvt_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

slack_summary
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# VT SWAP
# The resizer re-estimates each net that it changes from global routes, which it cannot
# rebuild on this routed database (RSZ-0074). An SLVT cell has the outline and pins of its
# LVT twin, so setup is repaired by swapping cells on the failing paths, and no wire
# changes. Each round swaps the cells that carry the most failing slack, and only where
# the cell's output keeps hold slack to spare, because a faster cell shortens hold paths too.
set setup_target 5.0
set hold_floor 10.0
set batch 150
set sequential {^(DFF|SDF|ICG|DHL|DLL|ASYNC)}
# A path is walked back from its endpoint to the launching clock pin, so that no cell of
# the clock tree is swapped.
set clock_pins {CLK wclk rclk}
set swapped {}
for {set round 1} {$round <= 40} {incr round} {
  set weight {}
  set drivers {}
  set ends 0
  foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count 20000 \
      -endpoint_path_count 1 -slack_max $setup_target] {
    incr ends
    set need [expr {$setup_target - 1e12 * [$path_end slack]}]
    foreach pin [[$path_end path] pins] {
      if {[$pin port_name] in $clock_pins} {
        break
      }
      if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} {
        continue
      }
      set inst [$pin instance]
      if {![dict exists $weight $inst]} {
        dict set weight $inst 0.0
        dict set drivers $inst $pin
      }
      dict set weight $inst [expr {[dict get $weight $inst] + $need}]
    }
  }

  set candidates {}
  foreach {inst total} [lsort -stride 2 -index 1 -real -decreasing $weight] {
    set master [get_property $inst ref_name]
    if {![string match *_ASAP7_75t_L $master] || [regexp $sequential $master]} {
      continue
    }
    if {[get_property [dict get $drivers $inst] slack_min] < $hold_floor} {
      continue
    }
    lappend candidates $inst [string map {_ASAP7_75t_L _ASAP7_75t_SL} $master]
    if {[llength $candidates] >= 2 * $batch} {
      break
    }
  }
  foreach {inst twin} $candidates {
    replace_cell $inst $twin
    lappend swapped $inst
  }

  set changed [expr {[llength $candidates] / 2}]
  set worst [expr {1e12 * [sta::worst_slack_scene [sta::find_scene ss] max]}]
  puts [format "eco: round %d, %d endpoints under %.0f ps, %d cells swapped, setup at SS %.1f ps" \
    $round $ends $setup_target $changed $worst]
  if {$changed == 0 || $worst >= $setup_target} {
    break
  }
}

# HOLD GUARD
# A swapped cell on a hold path that now fails goes back to LVT.
for {set round 1} {$round <= 10} {incr round} {
  set revert {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
    foreach pin [[$path_end path] pins] {
      if {[$pin port_name] in $clock_pins} {
        break
      }
      if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
        set inst [$pin instance]
        if {$inst in $swapped && $inst ni $revert} {
          lappend revert $inst
        }
      }
    }
  }
  if {[llength $revert] == 0} {
    break
  }
  foreach inst $revert {
    replace_cell $inst [string map {_ASAP7_75t_SL _ASAP7_75t_L} [get_property $inst ref_name]]
    set swapped [lsearch -all -inline -not -exact $swapped $inst]
  }
  puts "eco: [llength $revert] swapped cells returned to LVT for hold"
}

puts "eco: [llength $swapped] cells swapped to SLVT, [slvt_count] SLVT cells in all"
slack_summary

# CHANGE LIST
# Extraction drops the router's patches from the database, so this one is not saved.
# The swaps go to a list that flow/eco_apply.tcl applies to the routed database.
set changes [open $build/10_eco_changes.tcl w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict get $before [$inst getName]] ne $master} {
    puts $changes [list swap_master [$inst getName] $master]
  }
}
close $changes
