# Timing of the routed ECO and its last flavor swaps

set script_dir [file dirname [info script]]
set flow_scripts $script_dir/../flow/scripts
source $flow_scripts/settings.tcl
source $flow_scripts/settings_route.tcl
source $flow_scripts/load.tcl
source $flow_scripts/corners.tcl

set eco_dir $::env(ECO_PNR_DIR)
set change_limit $::env(ECO_CHANGE_LIMIT)
source $eco_dir/eco_mend_inputs.tcl
lassign $eco_changes added removed resized moved

# Time the routed layout on its own extraction
read_db $eco_dir/6_eco_routed.odb
set block [ord::get_db_block]
set db [ord::get_db]
read_spef -corner slow $eco_dir/6_eco.spef
read_spef -corner fast $eco_dir/6_eco.spef
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Give the worst slack in ps into the ECO's flops and the scan inputs that follow them
proc eco_slack {delay} {
  global eco_endpoints
  set pins [lmap name $eco_endpoints {sta::find_pin $name}]
  set paths [find_timing_paths -to $pins -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    puts "eco: ERROR no timed path into the ECO's flops"
    exit 1
  }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}

# Give a master of the same cell one flavor faster or slower, or "" where the kit has none
proc flavor_step {master_name step} {
  global db
  set flavors {R L SL}
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem flavor]} {
    return ""
  }
  set index [expr {[lsearch -exact $flavors $flavor] + $step}]
  if {$index < 0 || $index >= [llength $flavors]} {
    return ""
  }
  set master [$db findMaster $stem[lindex $flavors $index]]
  return [expr {$master eq "NULL" ? "" : $master}]
}

# Name the ECO's new flops, the endpoints' cells that no scan chain of the base holds
set base_flops {}
set chain_file [open $::env(ECO_BASE_CHAINS)]
while {[gets $chain_file line] >= 0} {
  if {[regexp {^\d+\s+\d+\s+(\S+)} $line -> name]} {
    dict set base_flops $name 1
  }
}
close $chain_file
set new_flops {}
foreach name $eco_endpoints {
  set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
  if {![dict exists $base_flops $inst_name]} {
    dict set new_flops $inst_name 1
  }
}

# Give the worst slack in ps of one kind over the whole design
proc design_slack {delay} {
  return [expr {[sta::worst_slack_cmd $delay] * 1e12}]
}

# Mend the design's last misses by flavor swaps on its worst paths, one cell at a time
# A swap keeps the cell's footprint and pins, so the routing and the extracted parasitics
# stand and no second route is needed. Setup takes the slowest stage of the worst path one
# flavor faster, and hold the fastest stage one flavor slower. A swap that takes the other
# check below zero, or below where it stood, is undone. Each swap of a base cell counts as a
# resized instance, so the budget is what the change limit leaves.
# The base's flops and the clock gates keep their flavor. A new flop may go one flavor
# slower for hold, because the scan hop from the history flop to the stay flop has no gate
# on it (on run 24's layout it missed hold by 2.9 ps).
proc mend_by_flavor {delay budget} {
  set other [expr {$delay eq "max" ? "min" : "max"}]
  set step [expr {$delay eq "max" ? 1 : -1}]
  set tried {}
  set swaps 0
  while {$swaps < $budget && [design_slack $delay] < 0} {
    set other_before [expr {min(0.0, [design_slack $other])}]
    set slack_before [design_slack $delay]
    set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    set best ""
    set best_delay ""
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set inst [expr {[$pin instance] eq [sta::top_instance] ? "NULL" : [sta::sta_to_db_inst [$pin instance]]}]
      set new_flop [expr {$inst ne "NULL" && $delay eq "min" && [dict exists $::new_flops [$inst getName]]}]
      if {($previous ne "" || $new_flop) && $inst ne "NULL" && [sta::pin_direction $pin] eq "output"
          && ![dict exists $tried [$inst getName]] && (![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]] || $new_flop)} {
        set stage [expr {$previous eq "" ? 0.0 : $arrival - $previous}]
        set faster [flavor_step [[$inst getMaster] getName] $step]
        if {$faster ne "" && ($best eq "" || ($delay eq "max" ? $stage > $best_delay : $stage < $best_delay))} {
          set best $inst
          set best_delay $stage
          set best_master $faster
        }
      }
      set previous $arrival
    }
    if {$best eq ""} {
      break
    }
    dict set tried [$best getName] 1
    set old_master [$best getMaster]
    $best swapMaster $best_master
    if {[design_slack $delay] <= $slack_before || [design_slack $other] < $other_before} {
      $best swapMaster $old_master
      continue
    }
    incr swaps
    dict set ::mended [$best getName] 1
    puts [format "eco: %s to %s, %s slack %+.1f to %+.1f ps" [$best getName] [$best_master getName] \
      [expr {$delay eq "max" ? "setup" : "hold"}] $slack_before [design_slack $delay]]
  }
  return $swaps
}

# Give the drivers of the pins over their slew limit
proc slew_drivers {} {
  with_output_to_variable report {report_check_types -max_slew -violators}
  set drivers {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      puts "eco: ERROR slew violator $name is no pin"
      exit 1
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  return [dict keys $drivers]
}

# Mend slew misses by taking their drivers one flavor faster
# Sign-off holds every pin to the slew limit of the SDC. A gate of the base that the ECO
# reuses can drive many more loads than it did there (on run 29's layout an INVx1 after
# lowest_s7[2] fed 26 select inputs of lane 2 at 327.6 ps against 320 ps). A faster flavor
# keeps the footprint, so the wires stand. A swap that takes setup or hold below zero, or
# below where it stood, is undone.
proc mend_slew {budget} {
  global block
  set swaps 0
  set tried {}
  while {$swaps < $budget && [sta::max_slew_violation_count] > 0} {
    set count_before [sta::max_slew_violation_count]
    set setup_before [expr {min(0.0, [design_slack max])}]
    set hold_before [expr {min(0.0, [design_slack min])}]
    set best ""
    foreach name [slew_drivers] {
      if {[dict exists $tried $name]} {
        continue
      }
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      set faster [flavor_step [[$inst getMaster] getName] 1]
      if {$faster ne ""} {
        set best $inst
        set best_master $faster
        break
      }
    }
    if {$best eq ""} {
      break
    }
    dict set tried [$best getName] 1
    set old_master [$best getMaster]
    $best swapMaster $best_master
    if {[sta::max_slew_violation_count] >= $count_before || [design_slack max] < $setup_before
        || [design_slack min] < $hold_before} {
      $best swapMaster $old_master
      continue
    }
    incr swaps
    dict set ::mended [$best getName] 1
    puts [format "eco: %s to %s, slew violations %d to %d" [$best getName] [$best_master getName] \
      $count_before [sta::max_slew_violation_count]]
  }
  return $swaps
}

# Swap the copied gates with less setup slack than a margin to SLVT and give their count
# A new gate's flavor costs nothing under the change limit. Gates with more slack keep their
# Vt, because a faster gate only costs them hold.
set slvt_margin 50.0
proc swap_copied_gates {margin} {
  global copied_gates block
  set swapped 0
  foreach name $copied_gates {
    set inst [$block findInst $name]
    set faster [flavor_step [[$inst getMaster] getName] 1]
    if {$faster eq "" || ![string match *_SL [$faster getName]]} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set output [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
    set paths [find_timing_paths -through $output -path_delay max]
    if {[llength $paths] && [[lindex $paths 0] slack] * 1e12 < $margin} {
      $inst swapMaster $faster
      incr swapped
    }
  }
  return $swapped
}

set setup_slack [eco_slack max]
set hold_slack [eco_slack min]
puts [format "eco: ECO flops setup %+.1f ps, hold %+.1f ps; design WNS %.1f ps, hold WNS %.1f ps from extraction" \
  $setup_slack $hold_slack [design_slack max] [design_slack min]]

# Give the copied gates on the ECO's tight paths SLVT when those paths are short of the margin
if {$setup_slack < $slvt_margin} {
  set swapped [swap_copied_gates $slvt_margin]
  set setup_slack [eco_slack max]
  set hold_slack [eco_slack min]
  puts [format "eco: %d copied gates with less than %.0f ps of setup slack in SLVT, ECO flops setup %+.1f ps, hold %+.1f ps" \
    $swapped $slvt_margin $setup_slack $hold_slack]
}

# Mend the design's own misses by flavor swaps of the base's cells within the change limit
# The full route moves the base's paths too, and the new cells load some of the base's nets.
set budget [expr {$change_limit - $added - $resized - $moved}]
set mended {}
puts [format "eco: design setup %+.1f ps, hold %+.1f ps, %d instances left under the limit" \
  [design_slack max] [design_slack min] $budget]
set swaps [mend_by_flavor max $budget]
incr swaps [mend_by_flavor min [expr {$budget - $swaps}]]
incr swaps [mend_slew [expr {$budget - $swaps}]]
set setup_slack [eco_slack max]
set hold_slack [eco_slack min]
puts [format "eco: %d flavor swaps, design setup %+.1f ps, hold %+.1f ps; ECO flops setup %+.1f ps, hold %+.1f ps; %d slew violations" \
  $swaps [design_slack max] [design_slack min] $setup_slack $hold_slack [sta::max_slew_violation_count]]

# Count the changes against the base
# A flavor swap of a copied gate or a new flop stays an added cell, and one of a base cell is
# a resize.
set copied $new_flops
foreach name $copied_gates {
  dict set copied $name 1
}
set base_swaps 0
foreach name [dict keys $mended] {
  if {![dict exists $copied $name]} {
    incr base_swaps
  }
}
set resized [expr {$resized + $base_swaps}]
set changes [expr {$added + $moved + $resized}]
puts "eco: $added cells added, $removed removed, $resized resized, $moved moved; $routed_net_count nets changed"
puts "eco: $changes changed instances against the limit of $change_limit"
if {$changes > $change_limit} {
  puts "eco: ERROR $changes changed instances, over the limit of $change_limit"
  exit 1
}
if {[design_slack max] < 0 || [design_slack min] < 0 || [sta::max_slew_violation_count] > 0} {
  puts "eco: ERROR the design still misses after the swaps, and only a second route could repair it"
  write_db $eco_dir/6_eco_missed.odb
  exit 1
}

write_db $eco_dir/6_eco.odb
puts "eco: wrote $eco_dir/6_eco.odb"
