# Clock trees and timing repair

set script_dir [file dirname [info script]]
source $script_dir/settings.tcl
source $script_dir/settings_route.tcl
source $script_dir/load.tcl
source $script_dir/corners.tcl

read_db $::env(PNR_DIR)/4_place.odb
read_sdc $::env(PNR_SDC)
set block [ord::get_db_block]

# Keep repair off the cells that synthesis may not use
set_dont_use $dont_use_cells

# Estimate wires with the platform values, clock wires on M5
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer

# Take the SRAM clock pins off their nets
# The tree builder would give the macros a tree of their own, clocked well before the lane
# registers, and hold repair would then pay for the difference at every SRAM input.
set detached {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm $macro_clock_pin]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    puts "cts: ERROR [$inst getName] has no clock net"
    exit 1
  }
  lappend detached $clock_pin [$net getName]
  $clock_pin disconnect
}
puts "cts: [expr {[llength $detached] / 2}] SRAM clock pins detached"

# Build the trees
set start [clock seconds]
set instances_before [llength [$block getInsts]]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets
puts "cts: trees built after [expr {[clock seconds] - $start}] s, [expr {[llength [$block getInsts]] - $instances_before}] clock buffers"

# Propagate the clocks through the new tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# List the sink pins below a clock net, through the tree's buffers
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clkload* [$inst getName]]} {
      continue
    }
    set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && $output ne "" && [$output getNet] ne "NULL"} {
      lappend sinks {*}[tree_sinks [$output getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# List the nets of a clock tree below a net
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets {*}[tree_nets [$output getNet]]
      }
    }
  }
  return $nets
}

# Give the latest rising clock arrival at a pin at the slow corner
proc slow_arrival {iterm} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set vertex [lindex [$pin vertices] 0]
  set arrival ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow } [$path tag]]} {
      set arrival [$path arrival]
    }
  }
  $paths finish
  if {$arrival eq ""} {
    puts "cts: ERROR no slow clock arrival at [get_full_name $pin]"
    exit 1
  }
  return $arrival
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [slow_arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Collect the registers below each lane clock gate
set lane_sinks {}
foreach {clock_pin net_name} $detached {
  if {![dict exists $lane_sinks $net_name]} {
    dict set lane_sinks $net_name [tree_sinks [$block findNet $net_name]]
  }
}

# Clock each SRAM from a buffer of its own on the top net of its lane tree
# Joined to the nearest leaf, a macro at the edge of the lane was clocked up to 180 ps after
# the lane registers, and hold repair ran out of buffers on the write data and address pins.
# A buffer at the macro's clock pin, driven from the net below the lane tree's root buffer,
# arrives a few tens of picoseconds ahead of the lane registers instead. Write data and
# addresses then meet the SRAM hold time with few buffers, and the read data gains setup.
set branch_master [[ord::get_db] findMaster $sram_clock_buffer]

# Find the net below the lane tree's root buffer
proc branch_source {gate_net} {
  foreach iterm [$gate_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          return [$output getNet]
        }
      }
    }
  }
  return $gate_net
}

set lane_means {}
dict for {net_name sinks} $lane_sinks {
  dict set lane_means $net_name [mean_arrival $sinks]
}
foreach {clock_pin net_name} $detached {
  set name [string map {\\ "" [ _ ] _ . _} [[$clock_pin getInst] getName]]_clock
  set source [branch_source [$block findNet $net_name]]
  set buffer [odb::dbInst_create $block $branch_master ${name}_buffer]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $output
  $clock_pin connect $output
  lassign [$clock_pin getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
estimate_parasitics -placement
foreach {clock_pin net_name} $detached {
  puts [format "cts: %s clocked at %.1f ps, the lane registers at %.1f ps on average" \
    [[$clock_pin getInst] getName] [expr {[slow_arrival $clock_pin] * 1e12}] [expr {[dict get $lane_means $net_name] * 1e12}]]
}

# Delay the ungated registers to the lane trees
# The SRAM branches load the top net of each lane tree and delay its registers by about 50 ps.
# Buffers at the head of the ungated tree bring its mean arrival back to the lanes' mean, to
# keep hold buffers off the paths between them.
set lane_mean [mean_arrival [concat {*}[dict values $lane_sinks]]]
set ungated_net [$block findNet $ungated_clock_net]
if {$ungated_net eq "NULL"} {
  puts "cts: ERROR no net $ungated_clock_net for the ungated registers"
  exit 1
}
set ungated_sinks [tree_sinks $ungated_net]
set ungated_mean [mean_arrival $ungated_sinks]
puts [format "cts: mean arrival %.1f ps in the lanes, %.1f ps at %d ungated registers" \
  [expr {$lane_mean * 1e12}] [expr {$ungated_mean * 1e12}] [llength $ungated_sinks]]
set delay_master [[ord::get_db] findMaster $balance_buffer]
set stage 0
while {$lane_mean - $ungated_mean > $balance_tolerance && $stage < $balance_stage_limit} {
  set loads [lmap iterm [$ungated_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set delayed [odb::dbNet_create $block ${ungated_clock_net}_delay$stage]
  $delayed setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $delayed
  }
  set buffer [odb::dbInst_create $block $delay_master ${ungated_clock_net}_delay${stage}_buffer]
  [$buffer findITerm A] connect $ungated_net
  [$buffer findITerm Y] connect $delayed
  $buffer setLocation {*}[[[$ungated_net getFirstOutput] getInst] getLocation]
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  set ungated_mean [mean_arrival $ungated_sinks]
  incr stage
  set ungated_net $delayed
}
puts [format "cts: %d delay buffers put the ungated registers at %.1f ps" $stage [expr {$ungated_mean * 1e12}]]

# Give far sinks of a leaf a buffer of their own
# The tree builder left a few leaves whose sinks spread over 100 um, and their clock pins
# came out at 160 ps of slew at the typical corner, where sign-off allows 60 ps. The sinks
# of a leaf that lie further than the reach from its driver move behind one buffer placed
# at their centre, so the long wire ends on a buffer input instead of on the clock pins.
set leaf_master [[ord::get_db] findMaster $leaf_buffer]
set split 0
foreach root_name [concat [dict keys $lane_sinks] [list $ungated_clock_net $ring_clock]] {
  set root [$block findNet $root_name]
  if {$root eq "NULL"} {
    continue
  }
  foreach net [tree_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {(abs($x - $driver_x) + abs($y - $driver_y)) / double([$block getDbUnitsPerMicron]) > $leaf_reach} {
        lappend far $iterm $x $y
      }
    }
    if {![llength $far]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach {iterm x y} $far {
      incr sum_x $x
      incr sum_y $y
    }
    set count [expr {[llength $far] / 3}]
    set name [string map {\\ "" [ _ ] _ . _} [$net getName]]_far
    set buffer [odb::dbInst_create $block $leaf_master ${name}_buffer]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach {iterm x y} $far {
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $buffer setPlacementStatus PLACED
    incr split
  }
}
puts "cts: $split leaves gave their far sinks a buffer"
estimate_parasitics -placement


# Move the port registers to leaves that arrive near the mean
# Sign-off holds the registers on port paths within 5% of the period of the mean clock arrival.
# The input registers at the west edge and the output registers at the notch sit at the ends
# of their trees, so each one further than the tolerance from the mean moves to the leaf of
# its own tree whose registers arrive nearest the mean, within reach. This runs after the far
# sinks have their buffers, because in run 10 a split leaf delayed two moved registers to 45 ps
# past the mean.
set sink_root {}
foreach iterm $ungated_sinks {
  dict set sink_root $iterm [$block findNet $ungated_clock_net]
}
dict for {net_name sinks} $lane_sinks {
  foreach iterm $sinks {
    dict set sink_root $iterm [$block findNet $net_name]
  }
}
set clock_mean [mean_arrival [dict keys $sink_root]]
set data_inputs {}
foreach port [all_inputs] {
  if {![sta::is_clock_src [sta::get_port_pin $port]]} {
    lappend data_inputs $port
  }
}
set port_instances {}
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  if {[$pin instance] ne [sta::top_instance]} {
    dict set port_instances [string map {\\ ""} [get_full_name [$pin instance]]] 1
  }
}

# Give the mean arrival of the registers that a net drives directly
proc leaf_mean {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] && ![string match clkload* [$inst getName]]} {
      lappend sinks $iterm
    }
  }
  if {![llength $sinks]} {
    return ""
  }
  return [mean_arrival $sinks]
}

set leaves {}
set moved 0
set far 0
dict for {iterm root} $sink_root {
  set inst [$iterm getInst]
  if {![dict exists $port_instances [string map {\\ ""} [$inst getName]]]} {
    continue
  }
  set offset [expr {[slow_arrival $iterm] - $clock_mean}]
  if {abs($offset) <= $port_skew_tolerance} {
    continue
  }
  incr far
  if {![dict exists $leaves [$root getName]]} {
    set found {}
    foreach net [tree_nets $root] {
      set mean [leaf_mean $net]
      if {$mean ne ""} {
        lappend found $net $mean
      }
    }
    dict set leaves [$root getName] $found
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_cost [expr {abs($offset) * 1e12}]
  foreach {net mean} [dict get $leaves [$root getName]] {
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double([$block getDbUnitsPerMicron])}]
    if {$distance > $port_reach} {
      continue
    }
    set cost [expr {abs($mean - $clock_mean) * 1e12 + $port_distance_cost * $distance}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best ne ""} {
    $iterm disconnect
    $iterm connect $best
    incr moved
  }
}
estimate_parasitics -placement
set offsets {}
dict for {iterm root} $sink_root {
  if {[dict exists $port_instances [string map {\\ ""} [[$iterm getInst] getName]]]} {
    lappend offsets [expr {([slow_arrival $iterm] - $clock_mean) * 1e12}]
  }
}
puts [format "cts: %d of %d port registers beyond %.0f ps of the mean %.1f ps moved; now from %+.1f to %+.1f ps" \
  $moved $far [expr {$port_skew_tolerance * 1e12}] [expr {$clock_mean * 1e12}] \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

# Order each scan chain by clock arrival
# In run 10, 4,372 of the 5,707 hold buffers sat on shift paths between flops on different
# leaves. Each chain keeps its flops, its first and its last flop, and now runs through its
# leaves from the latest to the earliest arrival, nearest neighbour first inside a leaf. Every
# hop between leaves then goes to an equal or earlier clock, and the flop's clock-to-output
# covers hold. The first and last flops stay because they are port registers, placed on
# leaves near the mean arrival: a first flop taken from the latest leaf came out 118 ps late.
set chains {}
set chain_file [open $::env(PNR_DIR)/scan_chains.txt]
foreach line [split [read $chain_file] \n] {
  if {[regexp {^([0-9]+) ([0-9]+) (\S+)$} $line -> chain position name]} {
    dict lappend chains $chain [$block findInst $name]
  }
}
close $chain_file
if {[dict size $chains] != $scan_chain_count} {
  puts "cts: ERROR [dict size $chains] chains in scan_chains.txt, $scan_chain_count expected"
  exit 1
}

# Remove a buffer whose output nothing reads any more
proc remove_unread_buffer {net} {
  if {[llength [$net getBTerms]] || [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
    return 0
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  set inst [$driver getInst]
  set input [lindex [lmap term [$inst getITerms] {expr {[$term isInputSignal] && [$term getNet] ne "NULL" ? $term : [continue]}}] 0]
  set source [$input getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  return [expr {1 + [remove_unread_buffer $source]}]
}

set reorder_file [open $::env(PNR_DIR)/5_scan_chains.txt w]
puts $reorder_file "# chain position instance"
set removed_buffers 0
dict for {chain flops} $chains {
  set head [[[lindex $flops 0] findITerm SI] getNet]
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set leaf_flops {}
  foreach flop [lrange $flops 1 end-1] {
    dict lappend leaf_flops [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set keyed {}
  dict for {leaf members} $leaf_flops {
    lappend keyed [list [mean_arrival [lmap flop $members {$flop findITerm CLK}]] $leaf]
  }
  lassign [$first getLocation] here_x here_y
  set order [list $first]
  foreach entry [lsort -real -decreasing -index 0 $keyed] {
    set left [dict get $leaf_flops [lindex $entry 1]]
    while {[llength $left]} {
      set best 0
      set best_distance ""
      for {set index 0} {$index < [llength $left]} {incr index} {
        lassign [[lindex $left $index] getLocation] x y
        set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      set flop [lindex $left $best]
      set left [lreplace $left $best $best]
      lassign [$flop getLocation] here_x here_y
      lappend order $flop
    }
  }
  lappend order $last

  # Connect the chain in its new order
  set old_nets {}
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    lappend old_nets [$scan_input getNet]
    $scan_input disconnect
  }
  set previous $head
  set position 0
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_reorder_$position"]
      $output connect $previous
    }
    puts $reorder_file "$chain $position [$flop getName]"
    incr position
  }
  foreach net [lsort -unique $old_nets] {
    incr removed_buffers [remove_unread_buffer $net]
  }
  puts [format "cts: chain %d %5d flops over %3d leaves, from %s to %s" $chain [llength $order] [dict size $leaf_flops] \
    [[lindex $order 0] getName] [$last getName]]
}
close $reorder_file
puts "cts: scan chains ordered by clock arrival, $removed_buffers buffers left unread removed, wrote $::env(PNR_DIR)/5_scan_chains.txt"

# Read the constraints again now that the tree is complete
# The port budgets then count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Legalize the added buffers
# repair_clock_nets stops here with EST-0104 once the tree has been edited, so the long
# clock wires were repaired by the tree builder itself and the SRAM buffers sit at their pins.
global_connect
detailed_placement
estimate_parasitics -placement
report_clock_skew
puts [format "cts: WNS %.1f ps, hold WNS %.1f ps before repair" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Repair setup, then hold at both corners with some margin for extraction
set instances_before [llength [$block getInsts]]
repair_timing -setup -skip_pin_swap -skip_buffer_removal -repair_tns 100
puts "cts: setup repair added [expr {[llength [$block getInsts]] - $instances_before}] cells"
set instances_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
puts "cts: hold repair added [expr {[llength [$block getInsts]] - $instances_before}] cells"
detailed_placement
check_placement -verbose
global_connect
write_db $::env(PNR_DIR)/5_cts.odb
puts "cts: wrote $::env(PNR_DIR)/5_cts.odb"

# Report timing at both corners
estimate_parasitics -placement
file mkdir $::env(PNR_DIR)/reports
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $::env(PNR_DIR)/reports/5_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $::env(PNR_DIR)/reports/5_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(PNR_DIR)/reports/5_cts_drv.rpt
puts [format "cts: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, hold TNS %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
source $script_dir/../../scripts/clock_report.tcl
