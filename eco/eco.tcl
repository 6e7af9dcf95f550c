# Functional ECO on the routed base

set script_dir [file dirname [info script]]
set flow_scripts $script_dir/../flow/scripts
source $flow_scripts/settings.tcl
source $flow_scripts/settings_route.tcl
source $flow_scripts/load.tcl
source $flow_scripts/corners.tcl
source $script_dir/eco_netlist.tcl
source $script_dir/eco_wires.tcl

set eco_dir $::env(ECO_PNR_DIR)
set change_limit $::env(ECO_CHANGE_LIMIT)
file mkdir $eco_dir/reports

# Read the base and take out the fill
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
remove_fillers
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer
set_global_routing_layer_adjustment $signal_min_layer-$signal_max_layer $routing_adjustment
puts "eco: read $::env(ECO_BASE_ODB), [llength [$block getInsts]] cells without fill"

# Note each cell's master, place and status, and each net's pins
proc layout_snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
  }
  set pins {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    }
  }
  return [list $cells $pins]
}
lassign [layout_snapshot $block] base_cells base_pins

# Start incremental global routing before any edit
global_route -start_incremental

# Read the patched netlist
read_netlist $::env(ECO_NETLIST)
puts "eco: read $::env(ECO_NETLIST), [dict size $netlist_cells] cells"

# Sort the set-choice registers of each lane into new and kept ones
set lane_pattern_netlist {^lane\[([0-9]+)\]\.u_lane\.u_set_choice\.}
set new_registers {}
set kept_registers {}
dict for {cell fields} $netlist_cells {
  if {![regexp $lane_pattern_netlist $cell -> lane] || ![netlist_leaf $cell]} {
    continue
  }
  if {[$block findInst [database_name $cell]] eq "NULL"} {
    dict lappend new_registers $lane $cell
  } else {
    dict lappend kept_registers $lane $cell
  }
}
if {![dict size $new_registers]} {
  puts "eco: ERROR the patched netlist has no new set-choice register"
  exit 1
}

# Mark kept registers whose cone reaches a new register as changed
# lowest_s7 now holds through bubbles, a change that reaches no new register, so it is named.
set changed_registers {}
set all_new [concat {*}[dict values $new_registers]]
set cone_seen {}
dict for {lane cells} $kept_registers {
  foreach cell $cells {
    if {[cone_reaches [dict get $netlist_cells $cell pins D] $all_new] || [regexp {\.u_set_choice\.lowest_s7\[} $cell]} {
      dict lappend changed_registers $lane $cell
    }
  }
}
set lanes [lsort -integer [dict keys $new_registers]]
foreach lane $lanes {
  puts "eco: lane $lane new [lmap cell [dict get $new_registers $lane] {regsub {.*u_set_choice\.} $cell ""}],\
    changed [lmap cell [dict get $changed_registers $lane] {regsub {.*u_set_choice\.} $cell ""}]"
}

# Find each lane's state flops and their centre
set state_flops {}
set centres {}
foreach lane $lanes {
  set flops {}
  foreach cell [dict get $kept_registers $lane] {
    if {[regexp {\.u_set_choice\.state\[} $cell]} {
      lappend flops [$block findInst [database_name $cell]]
    }
  }
  if {![llength $flops]} {
    puts "eco: ERROR lane $lane has no state flop in the base"
    exit 1
  }
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  dict set state_flops $lane $flops
  dict set centres $lane [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
}

# Give the state flop of a lane nearest its centre
proc nearest_state_flop {lane} {
  global state_flops centres
  lassign [dict get $centres $lane] centre_x centre_y
  set best ""
  foreach flop [dict get $state_flops $lane] {
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return $best
}

# Time the base's clock leaves in a session of its own
set leaves_file [file join $eco_dir base_leaves.txt]
exec env ECO_LEAVES=$leaves_file openroad -exit -no_splash -threads 4 $script_dir/eco_leaves.tcl \
  > $eco_dir/logs/6_eco_leaves.log 2>@1
set leaf_times {}
set file [open $leaves_file]
while {[gets $file line] >= 0} {
  lassign [split $line " "] leaf slow fast x y
  dict set leaf_times $leaf [list $slow $fast $x $y]
}
close $file

# Create the new registers as scan flops on the leaf of the nearest state flop
# They take the state flops' own master, so that they match the base's scan flops. Both new
# flops share the state flop's leaf, because the scan hop from the history flop to the stay
# flop has no gate and cannot absorb a later capture clock. On run 29's layout, stay flops on
# leaves 50 and 14 ps later at SS missed hold on that hop by 40 and 12 ps at FF.
set new_flops {}
foreach lane $lanes {
  set anchor [nearest_state_flop $lane]
  set anchor_net [[$anchor findITerm CLK] getNet]
  set enable_net [[$anchor findITerm SE] getNet]
  foreach cell [dict get $new_registers $lane] {
    set name [database_name $cell]
    if {[$block findNet $name] ne "NULL"} {
      puts "eco: ERROR a net is already named $name"
      exit 1
    }
    set master [$anchor getMaster]
    set clock_net $anchor_net
    set clock_time [lindex [dict get $leaf_times [$anchor_net getName]] 0]
    set flop [odb::dbInst_create $block $master $name]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect $enable_net
    [$flop findITerm QN] connect [odb::dbNet_create $block [fresh_name net]]
    dict lappend new_flops $lane $flop
    puts [format "eco: lane %s %s (%s) on %s, clock at %.1f ps at SS, beside %s" $lane \
      [regsub {.*u_set_choice\.} $cell ""] [$master getName] [$clock_net getName] $clock_time [$anchor getName]]
  }
}

# Index the base's gates, so that cones reuse every gate that they share with it
index_database_gates $block
set mapped {}
set reused {}
set built_cells {}
set tie_nets {}

# Copy the cones of new and changed registers and connect their D pins
set old_inputs {}
foreach lane $lanes {
  dict set old_inputs $lane {}
  dict set reused $lane {}
  foreach cell [concat [dict get $new_registers $lane] [dict get $changed_registers $lane]] {
    set source [built_net [dict get $netlist_cells $cell pins D] $lane]
    set pin [[$block findInst [database_name $cell]] findITerm D]
    set old [$pin getNet]
    if {$old eq $source} {
      continue
    }
    if {$old ne "NULL"} {
      $pin disconnect
      dict lappend old_inputs $lane [$old getName]
    }
    $pin connect $source
  }
}

# Sweep the base's gates that now drive nothing
set swept {}
foreach lane $lanes {
  set swept_cells {}
  foreach net [dict get $old_inputs $lane] {
    sweep_net $net
  }
  dict set swept $lane [llength $swept_cells]
  puts "eco: lane $lane swept [join $swept_cells {, }]"
}

# Connect the supplies of the new cells
global_connect

# Insert the new flops into the scan chain after the nearest state flop
set chains {}
set scan_successors {}
set chain_file [open $::env(ECO_BASE_CHAINS)]
while {[gets $chain_file line] >= 0} {
  if {[regexp {^(\d+)\s+(\d+)\s+(\S+)} $line -> chain position name]} {
    dict lappend chains $chain $name
  }
}
close $chain_file
foreach lane $lanes {
  set anchor [nearest_state_flop $lane]
  set found ""
  dict for {chain order} $chains {
    set position [lsearch -exact $order [$anchor getName]]
    if {$position >= 0} {
      set found $chain
      break
    }
  }
  if {$found eq ""} {
    puts "eco: ERROR [$anchor getName] is on no scan chain"
    exit 1
  }
  if {$position + 1 < [llength $order]} {
    set successor [[$block findInst [lindex $order [expr {$position + 1}]]] findITerm SI]
    lappend scan_successors "[[$successor getInst] getName]/SI"
  } else {
    set successor [[$block findInst scan_out_and_$found] findITerm A]
  }

  # Follow hold buffers back from the next scan input to the anchor's output
  set anchor_output [[$anchor findITerm QN] getNet]
  set pin $successor
  while {[$pin getNet] ne $anchor_output} {
    set driver ""
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![buffer_master [[$driver getMaster] getName]]} {
      puts "eco: ERROR the scan path from [$anchor getName] passes more than buffers"
      exit 1
    }
    set pin [$driver findITerm A]
  }

  # Chain the new flops between
  set previous $anchor_output
  set names {}
  foreach flop [dict get $new_flops $lane] {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    lappend names [$flop getName]
  }
  $pin disconnect
  $pin connect $previous
  dict set chains $found [linsert $order [expr {$position + 1}] {*}$names]
  puts "eco: lane $lane chain $found, [llength $names] flops after position $position ([$anchor getName])"
}
set chain_file [open $eco_dir/5_scan_chains.txt w]
puts $chain_file "# chain position instance"
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach name [dict get $chains $chain] {
    puts $chain_file "$chain $position $name"
    incr position
  }
}
close $chain_file
puts "eco: wrote $eco_dir/5_scan_chains.txt"

# Count added, removed, resized and moved cells against a snapshot
proc count_changes {block before} {
  set added 0
  set resized 0
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr added
      continue
    }
    lassign [dict get $before $name] master x y
    lassign [$inst getLocation] now_x now_y
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {$x != $now_x || $y != $now_y} {
      incr moved
    }
  }
  set removed [expr {[dict size $before] + $added - [llength [$block getInsts]]}]
  return [list $added $removed $resized $moved]
}

# Legalize with every unchanged cell locked, so that only new and resized cells move
proc legalize {block before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      continue
    }
    lassign [dict get $before $name] master x y status
    if {$master eq [[$inst getMaster] getName] && $status ne "LOCKED" && $status ne "FIRM"} {
      lappend locked $inst $status
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $locked {
    $inst setPlacementStatus $status
  }
  check_placement -verbose
}

# Place the new cells beside each lane's state flops
foreach lane $lanes {
  set cells [concat [dict get $new_flops $lane] [expr {[dict exists $built_cells $lane] ? [dict get $built_cells $lane] : {}}]]
  foreach inst $cells {
    $inst setLocation {*}[dict get $centres $lane]
    $inst setPlacementStatus PLACED
  }
}

# Pull each new cell toward the cells it connects to
# Left at the centre of the state flops, the compare missed setup by 237.8 ps in run 15,
# because its inputs come from the cost and minimum registers. Ten rounds move each new cell
# to the mean place of the cells on its nets, new cells included, before legalization.
set new_cells {}
foreach lane $lanes {
  lappend new_cells {*}[dict get $new_flops $lane] {*}[expr {[dict exists $built_cells $lane] ? [dict get $built_cells $lane] : {}}]
}
for {set round 0} {$round < 10} {incr round} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getITermCount] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst} {
          lassign [$other_inst getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
}
# Keep the next-state and history logic beside the state flops
# These cells close the set-choice loop through the state flops. Pulled toward all their nets
# in a trial, the last of them drove 21.7 fF into a state flop, and the loop became the ECO's
# worst path. They and the history flop go back to the centre of the state flops.
foreach lane $lanes {
  set built [expr {[dict exists $built_cells $lane] ? [dict get $built_cells $lane] : {}}]
  set history_flops {}
  foreach flop [dict get $new_flops $lane] {
    if {[regexp {\.h\$} [$flop getName]]} {
      lappend history_flops $flop
    }
  }
  set pending [lmap flop [concat [dict get $state_flops $lane] $history_flops] {[$flop findITerm D] getNet}]
  set loop_cells {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "OUTPUT" || [lsearch -exact $built $inst] < 0 || [dict exists $loop_cells [$inst getName]]} {
        continue
      }
      dict set loop_cells [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  foreach inst [concat $history_flops [dict values $loop_cells]] {
    $inst setLocation {*}[dict get $centres $lane]
  }
  puts "eco: lane $lane [dict size $loop_cells] loop cells and the history flop beside the state flops"
}

# Connect each new input to the nearest copy of its signal in the base's buffer trees
# The cones map a signal to the net at the root of its buffers, such as the lanes' core reset,
# where a trial hung ten new loads across the three lanes on the input of the reset tree. A hold
# buffer delays its copy, so its output is never taken.
proc signal_copies {root} {
  set copies [list $root]
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![buffer_master [[$inst getMaster] getName]] || [string match hold* [$inst getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend copies [$output getNet]
        lappend pending [$output getNet]
      }
    }
  }
  return $copies
}

set repeated {}
set reconnected 0
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set best $net
    set best_distance ""
    foreach copy [signal_copies [repeated_net $net]] {
      set driver [$copy getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr reconnected
    }
  }
}
puts "eco: $reconnected inputs of new cells moved to a nearer copy of their signal"

# Buffer each far input of the new cells that a register drives
# A new input far from the register that drives it hangs a long wire on the register's own
# paths. In run 20 the history logic of lane 2 put 112 um of wire on the lane's valid register,
# 110 um from the state flops, and its path to the mask table then missed by 59.9 ps. A buffer
# beside the register now drives all of that register's far new inputs.
set far_reach 50.0
set cell_lane {}
foreach lane $lanes {
  foreach inst [concat [dict get $new_flops $lane] [expr {[dict exists $built_cells $lane] ? [dict get $built_cells $lane] : {}}]] {
    dict set cell_lane [$inst getName] $lane
  }
}
set far_inputs {}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(SDF|DFF)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    if {(abs($x - $driver_x) + abs($y - $driver_y)) / 1000.0 > $far_reach} {
      dict lappend far_inputs [$net getName] $iterm
    }
  }
}
set far_buffers 0
dict for {name iterms} $far_inputs {
  set net [$block findNet $name]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] [fresh_name cell]]
  $buffer setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block [fresh_name net]]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  set lane [dict get $cell_lane [[[lindex $iterms 0] getInst] getName]]
  dict lappend built_cells $lane $buffer
  lappend new_cells $buffer
  incr far_buffers
}
global_connect
puts "eco: $far_buffers buffers for [dict size $far_inputs] registers with new inputs more than [format %.0f $far_reach] um away"

set targets {}
foreach inst $new_cells {
  dict set targets [$inst getName] [$inst getLocation]
}
legalize $block $base_cells

# Give how far legalization moved the new cells of each lane from where their nets pulled them
foreach lane $lanes {
  set total 0.0
  set farthest 0.0
  set cells [concat [dict get $new_flops $lane] [expr {[dict exists $built_cells $lane] ? [dict get $built_cells $lane] : {}}]]
  foreach inst $cells {
    lassign [dict get $targets [$inst getName]] target_x target_y
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $target_x) + abs($y - $target_y)) / 1000.0}]
    set total [expr {$total + $distance}]
    set farthest [expr {max($farthest, $distance)}]
  }
  puts [format "eco: lane %s legalization moved %d new cells %.1f um on average, %.1f um at most" \
    $lane [llength $cells] [expr {$total / [llength $cells]}] $farthest]
}

# Stop before routing when the edit alone is over the change limit
foreach lane $lanes {
  set gates [expr {[dict exists $built_cells $lane] ? [llength [dict get $built_cells $lane]] : 0}]
  puts "eco: lane $lane [llength [dict get $new_flops $lane]] flops and $gates gates added, [dict get $swept $lane] gates swept,\
    [dict size [dict get $reused $lane]] nets of the base's logic reused"
}
lassign [count_changes $block $base_cells] added removed resized moved
set changes [expr {$added + $moved + $resized}]
puts "eco: $added cells added, $removed removed, $resized resized, $moved moved by the edit and placement"
if {$changes > $change_limit} {
  puts "eco: ERROR $changes changed instances, over the limit of $change_limit"
  exit 1
}

# Give the worst slack in ps into the ECO's flops and the scan inputs that follow them
set eco_endpoints $scan_successors
foreach lane $lanes {
  foreach flop [dict get $new_flops $lane] {
    lappend eco_endpoints [$flop getName]/D [$flop getName]/SI
  }
  foreach cell [dict get $changed_registers $lane] {
    lappend eco_endpoints [database_name $cell]/D
  }
}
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

# Swap the copied gates with less setup slack than a margin to SLVT and give their count
# Gates with more slack keep their Vt, because a faster gate only costs them hold.
set slvt_margin 50.0
proc swap_copied_gates {margin} {
  global lanes built_cells db
  set swapped 0
  foreach lane $lanes {
    foreach inst [expr {[dict exists $built_cells $lane] ? [dict get $built_cells $lane] : {}}] {
      if {![regsub {_ASAP7_75t_[LR]$} [[$inst getMaster] getName] _ASAP7_75t_SL fast] || [$db findMaster $fast] eq "NULL"} {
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
        $inst swapMaster [$db findMaster $fast]
        incr swapped
      }
    }
  }
  return $swapped
}

# Time the ECO's paths on the placement estimate, and give the copied gates on tight paths SLVT
# A flavor swap keeps the footprint, so the placement stays legal. The estimate's wires are
# shorter than the routed ones, so the margin here is four times the one after extraction.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
puts [format "eco: ECO flops setup %+.1f ps, hold %+.1f ps on the placement estimate" [eco_slack max] [eco_slack min]]
set swapped [swap_copied_gates [expr {4 * $slvt_margin}]]
puts [format "eco: %d copied gates with less than %.0f ps of setup slack in SLVT, ECO flops setup %+.1f ps, hold %+.1f ps" \
  $swapped [expr {4 * $slvt_margin}] [eco_slack max] [eco_slack min]]

# Stop a trial here
# A trial judges a change of the patch or of this stage in minutes, before the full route.
if {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL)} {
  foreach lane $lanes {
    foreach flop [dict get $new_flops $lane] {
      set paths [find_timing_paths -to [sta::find_pin "[$flop getName]/D"] -path_delay max]
      puts [format "eco: trial, lane %s %s setup %+.1f ps" $lane [$flop getName] [expr {[[lindex $paths 0] slack] * 1e12}]]
    }
  }
  report_checks -path_delay max -to [lmap name $eco_endpoints {sta::find_pin $name}] \
    -group_path_count 9 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $eco_dir/reports/trial_setup.rpt
  write_db $eco_dir/6_eco_trial.odb
  exit 0
}

# Drop the wires of every net whose pins changed or whose cells changed or moved
proc release_nets {block before_cells before_pins} {
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name]} {
      lassign [dict get $before_cells $name] master x y
      lassign [$inst getLocation] now_x now_y
      if {$master eq [[$inst getMaster] getName] && $x == $now_x && $y == $now_y} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
      continue
    }
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    if {![dict exists $before_pins [$net getName]] || [dict get $before_pins [$net getName]] ne $pins} {
      dict set touched [$net getName] $net
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict keys $touched]
}

# Give the nets whose wires come near the pins of given cells
# A pin is reached from M1 through V1 and V2, so wires on M3 and below that cross a cell or
# the space around it block its pins, and the router left shorts against them when they stayed
# (run 14). Wires above M3 and clock wires stay.
set access_layers [lmap name {M1 M2 M3} {[$db getTech] findLayer $name}]
proc cell_areas {cells halo} {
  set areas {}
  foreach inst $cells {
    set box [$inst getBBox]
    lappend areas [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  return $areas
}

proc crossing_nets {block area_list skip} {
  global access_layers
  set bin 2000
  set areas {}
  foreach area $area_list {
    lassign $area x1 y1 x2 y2
    for {set bin_x [expr {$x1 / $bin}]} {$bin_x <= $x2 / $bin} {incr bin_x} {
      for {set bin_y [expr {$y1 / $bin}]} {$bin_y <= $y2 / $bin} {incr bin_y} {
        dict lappend areas $bin_x,$bin_y $area
      }
    }
  }
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [dict exists $skip [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }

    # Keep the shapes on the access layers, a via by its lower layer
    lassign [wire_shapes [$net getWire]] boxes vias
    set shapes {}
    foreach box $boxes {
      if {[lindex $box 0] in $access_layers} {
        lappend shapes [lrange $box 1 end]
      }
    }
    foreach via $vias {
      if {[[lindex $via 0] getBottomLayer] in $access_layers} {
        lappend shapes [lrange $via 3 end]
      }
    }

    # Test each shape against the areas in its bins
    set crosses 0
    foreach shape $shapes {
      lassign $shape x1 y1 x2 y2
      for {set bin_x [expr {$x1 / $bin}]} {!$crosses && $bin_x <= $x2 / $bin} {incr bin_x} {
        for {set bin_y [expr {$y1 / $bin}]} {!$crosses && $bin_y <= $y2 / $bin} {incr bin_y} {
          if {![dict exists $areas $bin_x,$bin_y]} {
            continue
          }
          foreach area [dict get $areas $bin_x,$bin_y] {
            lassign $area area_x1 area_y1 area_x2 area_y2
            if {$x1 < $area_x2 && $x2 > $area_x1 && $y1 < $area_y2 && $y2 > $area_y1} {
              set crosses 1
              break
            }
          }
        }
      }
      if {$crosses} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

# Write the nets to route and their guides for the route session
proc write_route_inputs {route_dir names} {
  global block
  set file [open $route_dir/released.txt w]
  foreach name [dict keys $names] {
    puts $file $name
  }
  close $file
  write_guides $route_dir/all.guide
  set input [open $route_dir/all.guide]
  set output [open $route_dir/released.guide w]
  set keep 0
  set guided {}
  while {[gets $input line] >= 0} {
    if {$line ne "(" && $line ne ")" && [llength $line] == 1} {
      set keep [dict exists $names $line]
      if {$keep} {
        dict set guided $line 1
      }
    }
    if {$keep} {
      puts $output $line
    }
  }
  close $input
  close $output
  file delete $route_dir/all.guide
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {[$net getITermCount] + [$net getBTermCount] > 1 && ![dict exists $guided $name]} {
      puts "eco: ERROR released net $name has no guide"
      exit 1
    }
  }
}

# Route, either the released nets alone with every other wire held, or every net again
# The held route is not the default until a run of it passes sign-off. In run 26 the router
# did not check the released wires and new pins against the held wires, which it takes as
# special nets. Sign-off found a short between a clock wire and a new cell's M2 pin under it,
# and 333 corner spacing markers. The rounds below check the spliced layout for them.
set keep_wires [expr {[info exists ::env(ECO_KEEP_WIRES)] && $::env(ECO_KEEP_WIRES)}]
foreach old_log [glob -nocomplain $eco_dir/logs/6_eco_route_*.log $eco_dir/logs/6_eco_check_*.log] {
  file delete $old_log
}
if {$keep_wires} {
  # Release the nets whose pins changed, and the signal wires over the new cells' pins
  set routed_nets {}
  foreach name [release_nets $block $base_cells $base_pins] {
    dict set routed_nets $name 1
  }
  set changed_count [dict size $routed_nets]
  set access_halo [expr {int(0.1 * [$block getDbUnitsPerMicron])}]
  set crossing [crossing_nets $block [cell_areas $new_cells $access_halo] $routed_nets]
  foreach net $crossing {
    odb::dbWire_destroy [$net getWire]
    dict set routed_nets [$net getName] 1
  }
  set clock_released {}
  foreach name [dict keys $routed_nets] {
    if {[[$block findNet $name] getSigType] eq "CLOCK"} {
      lappend clock_released $name
    }
  }
  puts "eco: $changed_count nets changed and [llength $crossing] nets cross the new cells, to route again"
  puts "eco: [llength $clock_released] clock nets to route again: [join [lsort $clock_released] {, }]"
  global_route -end_incremental -congestion_report_file $eco_dir/reports/6_eco_congestion.rpt

  # Release the nets that lost their wires without a change of pins
  # The incremental global route drops the wire of every net that an edit touched, also where a
  # new input moved on to a nearer copy of its signal and the net ends with the pins it had.
  proc take_dropped_nets {} {
    global block routed_nets
    set dropped {}
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1 &&
          ![dict exists $routed_nets [$net getName]]} {
        dict set routed_nets [$net getName] 1
        lappend dropped [$net getName]
      }
    }
    return $dropped
  }
  puts "eco: [llength [take_dropped_nets]] nets lost their wires in the global route with their pins unchanged"

  # Read the router's violations as {sources x1 y1 x2 y2} in DBU
  proc route_markers {path} {
    global block
    set dbu [$block getDbUnitsPerMicron]
    set markers {}
    set file [open $path]
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
        continue
      }
      if {[regexp {^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x1 y1 x2 y2]} {
        lappend markers [list $sources {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]]
      }
    }
    close $file
    return $markers
  }

  # Release a held net by name
  proc release_net {net} {
    global routed_nets
    if {[dict exists $routed_nets [$net getName]]} {
      return 0
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set routed_nets [$net getName] 1
    return 1
  }

  # Put a round's wires into the layout
  # Each routed net's entry in the NETS section of the route session's DEF replaces the entry
  # of the same net in the layout that the round read, whose other nets keep their wires.
  proc def_net_entries {path names} {
    set entries {}
    set file [open $path]
    set section 0
    set entry ""
    while {[gets $file line] >= 0} {
      if {[string match "NETS *" $line]} {
        set section 1
        continue
      }
      if {!$section} {
        continue
      }
      if {$line eq "END NETS"} {
        break
      }
      if {$entry eq "" && [regexp {^\s*- (\S+)} $line -> name]} {
        set entry_name $name
      }
      append entry $line "\n"
      if {[string match "*;" [string trimright $line]]} {
        if {[dict exists $names $entry_name]} {
          dict set entries $entry_name $entry
        }
        set entry ""
      }
    }
    close $file
    return $entries
  }

  proc splice_wires {layout routed names spliced_layout} {
    set routed_entries [def_net_entries $routed $names]
    set input [open $layout]
    set output [open $spliced_layout w]
    set section 0
    set entry ""
    set spliced 0
    while {[gets $input line] >= 0} {
      if {[string match "NETS *" $line]} {
        set section 1
      } elseif {$line eq "END NETS"} {
        set section 0
      } elseif {$section} {
        if {$entry eq "" && [regexp {^\s*- (\S+)} $line -> name]} {
          set entry_name $name
        }
        append entry $line "\n"
        if {[string match "*;" [string trimright $line]]} {
          if {[dict exists $routed_entries $entry_name]} {
            puts -nonewline $output [dict get $routed_entries $entry_name]
            incr spliced
          } else {
            puts -nonewline $output $entry
          }
          set entry ""
        }
        continue
      }
      puts $output $line
    }
    close $input
    close $output
    if {$spliced != [dict size $routed_entries] || $spliced != [dict size $names]} {
      puts "eco: ERROR $spliced nets spliced, [dict size $routed_entries] routed in the DEF, [dict size $names] to route"
      exit 1
    }
    return $spliced
  }

  # Check a layout in strips, on two tile grids
  # Markers are {sources x1 y1 x2 y2}, once each. A tile grid of a few microns keeps the
  # check's memory and time down, and the second grid finds what the first misses at the edges
  # of its tiles.
  proc check_layout {layout prefix} {
    global block eco_dir script_dir
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set strips 3
    set markers {}
    foreach step [list [expr {round(1.86 * $dbu)}] [expr {round(3.0 * $dbu)}]] {
      for {set strip 0} {$strip < $strips} {incr strip} {
        set x1 [expr {[$die xMin] + $strip * [$die dx] / $strips}]
        set x2 [expr {[$die xMin] + ($strip + 1) * [$die dx] / $strips}]
        set report ${prefix}_${step}_$strip.rpt
        set log $eco_dir/logs/6_eco_[file tail $prefix]_${step}_$strip.log
        if {[catch {exec env ECO_CHECK_DEF=$layout ECO_CHECK_REPORT=$report ECO_CHECK_STEP=$step \
            ECO_CHECK_BOX=[list $x1 [$die yMin] $x2 [$die yMax]] openroad -exit -no_splash \
            -threads [ord::thread_count] $script_dir/eco_check.tcl > $log 2>@1}] || ![file exists $report]} {
          puts "eco: ERROR the rule check failed, see $log"
          exit 1
        }
        set found [route_markers $report]
        set listed [regexp -all -line {^\s*violation type} [read [set file [open $report]]]]
        close $file
        if {[llength $found] != $listed} {
          puts "eco: ERROR [llength $found] of $listed markers read from $report"
          exit 1
        }
        foreach marker $found {
          dict set markers $marker 1
        }
      }
    }
    return [dict keys $markers]
  }

  # Route the released nets in rounds, each in a session of its own with every other wire held
  # The router took the held wires as special nets and checked no corner spacing against them
  # (run 26: 333 markers at sign-off, each between a routed and a held net). So each round's
  # wires are spliced into the layout, which a further session checks with every net regular.
  # The nets on both sides of each marker are routed again in the next round, with all other
  # wires held, those of earlier rounds too. A pin that the router leaves without an access
  # point (DRT-1231) releases its own net and the wires within 0.3 um of its cell, and the
  # round runs again.
  set route_dir $eco_dir/route
  file delete -force $route_dir
  file mkdir $route_dir
  set layout $route_dir/layout_0.def
  write_def $layout
  set round_nets $routed_nets
  set max_rounds 6
  for {set round 1} {1} {incr round} {
    write_route_inputs $route_dir $round_nets
    set start [clock seconds]
    set failed [catch {exec env ECO_ROUTE_DIR=$route_dir ECO_ROUTE_DEF=$layout ECO_ROUTE_PASSES=$detailed_route_iterations \
      openroad -exit -no_splash -threads [ord::thread_count] $script_dir/eco_route.tcl > $eco_dir/logs/6_eco_route_$round.log 2>@1}]
    puts "eco: round $round routed [dict size $round_nets] nets, [expr {[clock seconds] - $start}] s"
    set log [open $eco_dir/logs/6_eco_route_$round.log]
    set output [read $log]
    close $log
    foreach line [split $output "\n"] {
      if {[string match "eco_route: *" $line]} {
        puts $line
      }
    }

    # Release the nets at pins without access, and route the round again
    if {$failed} {
      set pins [regexp -all -inline {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $output]
      if {![llength $pins] || $round == $max_rounds} {
        puts "eco: ERROR the route session failed in round $round, see $eco_dir/logs/6_eco_route_$round.log"
        exit 1
      }
      global_route -start_incremental
      set cells {}
      foreach {match inst_name pin_name} $pins {
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        lappend cells [$iterm getInst]
        puts "eco: no access point for $inst_name/$pin_name"
        release_net [$iterm getNet]
        dict set round_nets [[$iterm getNet] getName] 1
      }
      foreach net [crossing_nets $block [cell_areas $cells [expr {3 * $access_halo}]] $routed_nets] {
        release_net $net
        dict set round_nets [$net getName] 1
      }
      global_route -end_incremental
      foreach name [take_dropped_nets] {
        dict set round_nets $name 1
      }
      continue
    }

    # Splice the round's wires and check the layout
    set spliced_layout $route_dir/layout_$round.def
    splice_wires $layout $route_dir/routed.def $round_nets $spliced_layout
    set layout $spliced_layout
    set start [clock seconds]
    set markers [check_layout $layout $route_dir/check_$round]
    set held_markers 0
    set round_markers {}
    foreach marker $markers {
      set routed 0
      foreach source [regexp -all -inline {\S+} [lindex $marker 0]] {
        if {[regexp {^net:(.*)$} $source -> name] && [dict exists $routed_nets $name]} {
          set routed 1
        }
      }
      if {$routed} {
        lappend round_markers $marker
      } else {
        incr held_markers
      }
    }
    puts "eco: round $round left [llength $round_markers] rule markers on routed nets in the spliced layout,\
      and $held_markers between held wires alone, checked in [expr {[clock seconds] - $start}] s"
    if {![llength $round_markers]} {
      break
    }
    if {$round == $max_rounds} {
      puts "eco: ERROR the route is not clean after $max_rounds rounds, see $eco_dir/logs"
      exit 1
    }

    # Route the nets on both sides of each marker again
    global_route -start_incremental
    set round_nets {}
    foreach marker $round_markers {
      lassign $marker sources x1 y1 x2 y2
      set named 0
      foreach source [regexp -all -inline {\S+} $sources] {
        if {![regexp {^net:(.*)$} $source -> name]} {
          continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          puts "eco: ERROR the check names net $name, which the database lacks"
          exit 1
        }
        if {![$net isSpecial]} {
          release_net $net
          dict set round_nets $name 1
          incr named
        }
      }
      if {!$named} {
        puts "eco: ERROR a marker at ([expr {$x1 / 1000.0}], [expr {$y1 / 1000.0}]) names no signal net: $sources"
        exit 1
      }
    }
    global_route -end_incremental
    foreach name [take_dropped_nets] {
      dict set round_nets $name 1
    }
    puts "eco: round [expr {$round + 1}] routes [dict size $round_nets] nets named by the check"
  }
  set routed_count 0
  set held_count 0
  set clock_routed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[dict exists $routed_nets [$net getName]]} {
      incr routed_count
      if {[$net getSigType] eq "CLOCK"} {
        lappend clock_routed [$net getName]
      }
    } elseif {[$net getWire] ne "NULL"} {
      incr held_count
    }
  }
  puts "eco: $held_count nets kept their wires, $routed_count routed again"
  puts "eco: [llength $clock_routed] clock nets routed again: [join [lsort $clock_routed] {, }]"

  # Read the spliced layout into a database and check its antennas in a session of its own
  # The layers' resistance and capacitance and the supply connection rules come from the base's
  # database, because DEF carries neither. The LEFs leave the layers at zero, and extraction then
  # took every via as 0 ohm and gave half the base's resistance in a trial on run 24's DEF.
  # Without the rules, the fill that the final stage adds stayed off the supplies.
  # Extraction drops the router's patches from the wires in memory, so a further session
  # extracts the written database. The copy has a name of its own, so it stays for inspection
  # when a later step stops the stage and make deletes 6_eco.odb.
  set load_script [file join $eco_dir load_eco.tcl]
  set file [open $load_script w]
  puts $file "set flow_scripts [file normalize $flow_scripts]"
  puts $file {source $flow_scripts/settings.tcl}
  puts $file {source $flow_scripts/load.tcl}
  puts $file "read_def $layout"
  puts $file {set tech [[ord::get_db] getTech]}
  foreach layer [[$db getTech] getLayers] {
    puts $file "set layer \[\$tech findLayer [$layer getName]\]"
    puts $file "\$layer setResistance [$layer getResistance]"
    puts $file "\$layer setCapacitance [$layer getCapacitance]"
    puts $file "\$layer setEdgeCapacitance [$layer getEdgeCapacitance]"
  }
  foreach rule [$block getGlobalConnects] {
    set net [$rule getNet]
    set kind [expr {[$net getSigType] eq "GROUND" ? "-ground" : "-power"}]
    puts $file [list add_global_connection -net [$net getName] -inst_pattern [$rule getInstPattern] \
      -pin_pattern [$rule getPinPattern] $kind]
  }
  puts $file "check_antennas"
  puts $file "write_db $eco_dir/6_eco_routed.odb"
  close $file
  exec openroad -exit -no_splash -threads 4 $load_script > $eco_dir/logs/6_eco_load.log 2>@1
  foreach line [split [read [set log [open $eco_dir/logs/6_eco_load.log]]] "\n"] {
    if {[string match "*ANT-*" $line]} {
      puts "eco: $line"
    }
  }
  close $log
} else {
  # Route every signal net again from its guides
  # Routing only the released nets, with the guides of all other nets cleared, left shorts
  # against the unchanged wires that run over new pins (212 violations after 64 passes in the
  # base's own repair, run 14). The router therefore routes the whole layout again, the
  # unchanged nets from the guides of the base's global route.
  proc remove_all_wires {block} {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }

  proc route_released {block round} {
    global eco_dir detailed_route_iterations routed_nets
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
      remove_all_wires $block
      set start [clock seconds]
      utl::teeStringBegin
      set failed [catch {
        detailed_route -output_drc $eco_dir/reports/6_eco_drc_$round.rpt \
          -droute_end_iter $detailed_route_iterations -verbose 1
      } message]
      set output [utl::teeStringEnd]
      set log [open $eco_dir/logs/6_eco_route_$attempt.log w]
      puts -nonewline $log $output
      close $log
      puts "eco: round $round, attempt $attempt routed in [expr {[clock seconds] - $start}] s"
      if {!$failed} {
        set report [open $eco_dir/reports/6_eco_drc_$round.rpt]
        set markers [regexp -all -line {^\s*violation type} [read $report]]
        close $report
        puts "eco: round $round left $markers routing violations"
        return
      }
      set pins [regexp -all -inline {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $output]
      if {![string match *DRT-1231* $message] || ![llength $pins]} {
        puts "eco: ERROR detailed routing failed: $message"
        exit 1
      }
      global_route -start_incremental
      foreach {match inst_name pin_name} $pins {
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        set net [$iterm getNet]
        puts "eco: no access point for $inst_name/$pin_name, routing [$net getName] again"
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        $iterm disconnect
        $iterm connect $net
        dict set routed_nets [$net getName] 1
      }
      global_route -end_incremental
    }
    puts "eco: ERROR detailed routing still stops after three attempts"
    exit 1
  }

  set routed_nets {}
  foreach name [release_nets $block $base_cells $base_pins] {
    dict set routed_nets $name 1
  }
  puts "eco: [dict size $routed_nets] nets changed, every signal net to route again"
  global_route -end_incremental -congestion_report_file $eco_dir/reports/6_eco_congestion.rpt
  route_released $block 1
  check_antennas

  # Write the routed database for a session of its own to extract
  # Extraction drops the router's patches from the wires in memory, so this session writes its
  # database first and lets another session extract it. The copy has a name of its own, so it
  # stays for inspection when a later step stops the stage and make deletes 6_eco.odb.
  write_db $eco_dir/6_eco_routed.odb
}

# Extract the routed layout in a session of its own
set extract_script [file join $eco_dir extract_eco.tcl]
set file [open $extract_script w]
puts $file "read_db $eco_dir/6_eco_routed.odb"
puts $file "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules"
puts $file "write_spef $eco_dir/6_eco.spef"
close $file
exec openroad -exit -no_splash -threads 4 $extract_script > $eco_dir/logs/6_eco_extract.log 2>@1

# Time and mend the routed layout in a session of its own
# This session holds the placement estimate, and swaps here left some nets on estimated
# values among the extracted ones (run 20: hold -7.4 ps here against +4.7 ps in a session of
# its own). The mend session reads only the extraction.
lassign [count_changes $block $base_cells] added removed resized moved
set file [open $eco_dir/eco_mend_inputs.tcl w]
puts $file [list set eco_endpoints $eco_endpoints]
puts $file [list set copied_gates [lmap inst [concat {*}[dict values $built_cells]] {$inst getName}]]
puts $file [list set eco_changes [list $added $removed $resized $moved]]
puts $file [list set routed_net_count [dict size $routed_nets]]
close $file
set status [catch {exec openroad -exit -no_splash -threads 4 $script_dir/eco_mend.tcl > $eco_dir/logs/6_eco_mend.log 2>@1}]
foreach line [split [read [set log [open $eco_dir/logs/6_eco_mend.log]]] "\n"] {
  if {[string match "eco: *" $line]} {
    puts $line
  }
}
close $log
if {$status} {
  puts "eco: ERROR the mend session failed, see $eco_dir/logs/6_eco_mend.log"
  exit 1
}
