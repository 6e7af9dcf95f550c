# Timing repair on the routed layout

set script_dir [file dirname [info script]]
source $script_dir/settings.tcl
source $script_dir/settings_route.tcl
source $script_dir/load.tcl
source $script_dir/corners.tcl

read_db $::env(PNR_DIR)/6_route.odb
set block [ord::get_db_block]
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer
set_global_routing_layer_adjustment $signal_min_layer-$signal_max_layer $routing_adjustment
file mkdir $::env(PNR_DIR)/reports

# Read the extracted parasitics into each corner before the constraints
read_spef -corner slow $::env(PNR_DIR)/6_route.spef
read_spef -corner fast $::env(PNR_DIR)/6_route.spef
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
set_propagated_clock [all_clocks]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(PNR_DIR)/reports/6_route_drv.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $::env(PNR_DIR)/reports/6_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $::env(PNR_DIR)/reports/6_route_hold.rpt
puts [format "repair: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, hold TNS %.1f ps from extraction" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]

# Note each cell's master, place and connections
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
}

# Repair slew, load, setup and hold on the extracted parasitics
# Case analysis is lifted during repair_design, as in the earlier stages, so that the scan
# enable net is repaired too.
global_route -start_incremental

# Move late port registers to an earlier leaf nearby
# Sign-off holds the registers on port paths within 5% of the period (42.1 ps) of the mean clock
# arrival at every corner. A register later than the limit below at SS moves to another leaf of
# the same clock gate, when that leaf's driver lies within reach and the register would arrive
# there at least 4 ps earlier at SS and no later at FF. Run 14 moved such registers to the net
# above their leaf buffer instead, which put 24 of them on a long wire and raised the skew at FF
# from 40.6 ps to 64.1 ps.
set port_skew_limit 38.0
set leaf_move_reach 40.0

# Clock wire delay per um beyond a leaf's own registers
# Run 17 moved a register to a leaf whose other registers lie within 2.3 um of its driver on
# average. At 25.8 um it arrived 4.1 ps after them, so a register's arrival on another leaf is
# taken as the leaf's mean plus 0.17 ps for every um that it lies further out than they do.
set leaf_wire_delay 0.17
source $script_dir/../../scripts/clock_report.tcl

# Give a clock pin's mean arrival in ps
proc pin_arrival {pin corner} {
  global arrivals
  set sides [dict get $arrivals $pin clk $corner]
  return [expr {([dict get $sides max] + [dict get $sides min]) / 2 * 1e12}]
}

# Give the clock gate or port at the root of a clock net
proc clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

foreach corner {slow fast} {
  set sum 0.0
  set count 0
  dict for {pin clocks} $arrivals {
    if {[dict exists $clocks clk $corner]} {
      set sum [expr {$sum + [pin_arrival $pin $corner]}]
      incr count
    }
  }
  set clock_mean($corner) [expr {$sum / $count}]
}

# Note each leaf's mean arrival at both corners
set leaf_sinks {}
dict for {pin clocks} $arrivals {
  if {![dict exists $clocks clk slow]} {
    continue
  }
  set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  dict lappend leaf_sinks [[[$inst findITerm CLK] getNet] getName] \
    [list [pin_arrival $pin slow] [pin_arrival $pin fast] {*}[$inst getLocation]]
}
set leaf_arrival {}
dict for {leaf sinks} $leaf_sinks {
  set driver [[$block findNet $leaf] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set slow 0.0
  set fast 0.0
  set reach 0.0
  foreach sink $sinks {
    lassign $sink sink_slow sink_fast sink_x sink_y
    set slow [expr {$slow + $sink_slow}]
    set fast [expr {$fast + $sink_fast}]
    set reach [expr {$reach + (abs($sink_x - $driver_x) + abs($sink_y - $driver_y)) / 1000.0}]
  }
  set count [llength $sinks]
  dict set leaf_arrival $leaf [list [expr {$slow / $count}] [expr {$fast / $count}] [expr {$reach / $count}] $driver_x $driver_y]
}

set late 0
set moved_registers 0
dict for {pin clocks} $arrivals {
  set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  if {![dict exists $port_registers $inst_name] || ![dict exists $clocks clk slow]} {
    continue
  }
  set offset [expr {[pin_arrival $pin slow] - $clock_mean(slow)}]
  if {$offset <= $port_skew_limit} {
    continue
  }
  incr late
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  set clock_iterm [$inst findITerm CLK]
  set leaf [$clock_iterm getNet]
  set root [clock_root $leaf]
  lassign [$inst getLocation] x y
  set best ""
  set best_slow [pin_arrival $pin slow]
  set fast [pin_arrival $pin fast]
  dict for {other times} $leaf_arrival {
    lassign $times other_slow other_fast other_reach driver_x driver_y
    if {$other eq [$leaf getName]} {
      continue
    }
    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / 1000.0}]
    set wire [expr {$leaf_wire_delay * max(0.0, $distance - $other_reach)}]
    if {$distance > $leaf_move_reach || $other_slow + $wire > $best_slow - 4.0 || $other_fast + $wire > $fast} {
      continue
    }
    set other_net [$block findNet $other]
    if {[clock_root $other_net] ne $root} {
      continue
    }
    set best $other_net
    set best_slow [expr {$other_slow + $wire}]
  }
  if {$best ne ""} {
    $clock_iterm disconnect
    $clock_iterm connect $best
    incr moved_registers
    puts [format "repair: %s from %s to %s, %+.1f to about %+.1f ps of the mean at SS" $inst_name [$leaf getName] \
      [$best getName] $offset [expr {$best_slow - $clock_mean(slow)}]]
  }
}
puts [format "repair: %d of %d port registers later than %.0f ps after the mean %.1f ps moved to an earlier leaf" \
  $moved_registers $late $port_skew_limit $clock_mean(slow)]

# Delay early port registers by a buffer at their clock pin
# In run 24 the last register of the output valid's delay line came out 47.7 ps ahead of the
# mean at SS after the tree, on a leaf of the ungated tree with no later leaf within the tree
# stage's reach. A buffer of its own at the clock pin delays such a register by about 25 ps at
# SS and 17 ps at FF.
set early 0
dict for {pin clocks} $arrivals {
  set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  if {![dict exists $port_registers $inst_name] || ![dict exists $clocks clk slow]} {
    continue
  }
  set offset [expr {[pin_arrival $pin slow] - $clock_mean(slow)}]
  if {$offset >= -$port_skew_limit} {
    continue
  }
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  set leaf [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $leaf_buffer -net [get_nets [$leaf getName]] -load_pins [sta::find_pin $pin] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name port_delay -net_name port_delay
  incr early
  puts [format "repair: %s on %s, %+.1f ps of the mean at SS, clocked through a buffer of its own" \
    $inst_name [$leaf getName] $offset]
}
puts [format "repair: %d port registers earlier than %.0f ps before the mean delayed by a buffer" $early $port_skew_limit]

set held {}
foreach port [all_inputs] {
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$value eq "0" || $value eq "1"} {
    lappend held $port $value
    unset_case_analysis $port
  }
}
repair_design -slew_margin $routed_slew_margin -cap_margin $routed_cap_margin
foreach {port value} $held {
  set_case_analysis $value $port
}
repair_timing -setup -skip_pin_swap -skip_buffer_removal -repair_tns 100
# Repair hold with room for the full route that follows
# Routing every net again moved hold by up to 14 ps in run 14, where a margin of 3 ps left 10
# endpoints failing at FF. With 12 ps, about 50 endpoints of run 14 would have been repaired.
set reroute_hold_margin 12
repair_timing -hold -hold_margin $reroute_hold_margin -max_buffer_percent $hold_buffer_percent
puts [format "repair: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, hold TNS %.1f ps after repair, changed nets estimated" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]

# Legalize with every unchanged cell locked, so that only new and resized cells move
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

# Count the changes and drop the wires of every net whose pins changed or moved
set added 0
set resized 0
set moved 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } else {
    lassign [dict get $before $name] master x y
    lassign [$inst getLocation] now_x now_y
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {$x != $now_x || $y != $now_y} {
      incr moved
    } else {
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
set removed [expr {[dict size $before] + $added - [llength [$block getInsts]]}]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne $pins} {
    dict set touched [$net getName] $net
  }
}
puts "repair: $added cells added, $removed removed, $resized resized, $moved moved; [dict size $touched] nets changed"
global_route -end_incremental -congestion_report_file $::env(PNR_DIR)/reports/6_repair_congestion.rpt
global_connect

# Route every signal net again from its guides
# Routing only the changed nets, with the guides of all other nets cleared, left 212
# violations in run 14 that 64 passes did not remove: shorts between the changed nets and
# wires of unchanged nets that run over the new cells' pins, and between clock nets that
# gained registers. The router now routes the whole layout again from the global route's
# guides, the unchanged nets' guides from the global routing stage.
set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "repair: wires of $rerouted nets removed"

# Route
# The router can stop on a pin without an access point (DRT-1231), as it did on a scan enable
# pin beside a new hold buffer. That net then gets new guides from an incremental global
# route, and the route runs again.
set start [clock seconds]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(PNR_DIR)/reports/6_repair_drc.rpt \
      -droute_end_iter $detailed_route_iterations -verbose 1
  } message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $output]
  if {$attempt == 3 || ![llength $pins]} {
    puts "repair: ERROR detailed routing failed on attempt $attempt: $message"
    exit 1
  }
  global_route -start_incremental
  foreach {match inst_name pin_name} $pins {
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set net [$iterm getNet]
    puts "repair: no access point at $inst_name/$pin_name, routing [$net getName] again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $iterm disconnect
    $iterm connect $net
    dict set touched [$net getName] $net
  }
  global_route -end_incremental
}
puts "repair: routed after [expr {[clock seconds] - $start}] s in $attempt attempts"
check_antennas

write_db $::env(PNR_DIR)/6_repair.odb
puts "repair: wrote $::env(PNR_DIR)/6_repair.odb"
