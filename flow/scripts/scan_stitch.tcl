# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]
set lane_chains [expr {2 * $lane_count}]
set core_chain $lane_chains
set ring_chain [expr {$lane_chains + 1}]

# Find the driving output of a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Follow a clock pin back through clock gates and buffers to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set inputs [lmap pin [$inst getITerms] {expr {[$pin getIoType] eq "INPUT" && [$pin getSigType] eq "SIGNAL" ? $pin : [continue]}}]
      if {[llength $inputs] != 1} {
        return ""
      }
      set next [lindex $inputs 0]
    }
    set net [$next getNet]
  }
  return ""
}

# Tell whether a flop is the first stage of a synchronizer
proc first_stage {flop root} {
  global asynchronous_inputs roots
  set net [[$flop findITerm D] getNet]
  for {set level 0} {$net ne "NULL" && $level < 16} {incr level} {
    foreach bterm [$net getBTerms] {
      return [expr {[lsearch $asynchronous_inputs [$bterm getName]] >= 0}]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[dict exists $roots [$inst getName]]} {
      return [expr {[dict get $roots [$inst getName]] ne $root}]
    }
    set inputs [lmap pin [$inst getITerms] {expr {[$pin getIoType] eq "INPUT" && [$pin getSigType] eq "SIGNAL" ? $pin : [continue]}}]
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# Sort the scan flops by clock and lane
set flops {}
set roots {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    lappend flops $inst
    dict set roots [$inst getName] [clock_root [$inst findITerm CLK]]
  }
}
set members {}
foreach flop $flops {
  set root [dict get $roots [$flop getName]]
  if {$root eq $ring_clock} {
    dict lappend members $ring_chain $flop
  } elseif {$root eq $core_clock && [regexp $lane_pattern [$flop getName] -> lane]} {
    dict lappend members lane_$lane $flop
  } elseif {$root eq $core_clock} {
    dict lappend members $core_chain $flop
  } else {
    puts "scan: ERROR [$flop getName] has no known clock ($root)"
    exit 1
  }
}

# Split each lane into a south and a north chain
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set sorted [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} [dict get $members lane_$lane]]
  set half [expr {[llength $sorted] / 2}]
  dict set members [expr {2 * $lane}] [lrange $sorted 0 [expr {$half - 1}]]
  dict set members [expr {2 * $lane + 1}] [lrange $sorted $half end]
  dict unset members lane_$lane
}

# Order a chain in stripes from south to north, alternating direction
proc stripe_order {chain} {
  global scan_stripe_height dbu
  set keyed {}
  foreach flop $chain {
    lassign [$flop getLocation] x y
    set stripe [expr {int($y / ($scan_stripe_height * $dbu))}]
    lappend keyed [list $stripe [expr {$stripe % 2 ? -$x : $x}] $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Remove a net that drives nothing, and its driver if nothing else depends on it
proc remove_dead_net {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
    } else {
      return
    }
  }
  set inputs {}
  if {$driver ne ""} {
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && $iterm ne $driver && [$iterm getNet] ne "NULL"} {
        return
      }
      if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_net $input
  }
}

# Free the scan outputs from whatever the netlist tied them to
set old_nets {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  if {$net ne "NULL"} {
    $port disconnect
    lappend old_nets [$net getName]
  }
}
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_dead_net $net
  }
}

# Stitch each chain from scan_in to an AND gate with scan_en at scan_out
set file [open $::env(PNR_DIR)/scan_chains.txt w]
puts $file "# chain position instance"
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set order [stripe_order [dict get $members $chain]]
  set ends_on_synchronizer 0
  if {[first_stage [lindex $order end] [dict get $roots [[lindex $order end] getName]]]} {
    for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
      set flop [lindex $order $index]
      if {![first_stage $flop [dict get $roots [$flop getName]]]} {
        set order [concat [lreplace $order $index $index] [list $flop]]
        break
      }
    }
    set ends_on_synchronizer 1
  }

  set port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $previous
  }
  set position 0
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      $output connect $previous
    }
    puts $file "$chain $position [$flop getName]"
    incr position
  }

  set last [lindex $order end]
  regexp {_(ASAP7_75t_[A-Z]+)$} [[$last getMaster] getName] -> flavor
  set gate [odb::dbInst_create $block [$db findMaster AND2x2_$flavor] scan_out_and_$chain]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  set port [$block findBTerm "scan_out\[$chain\]"]
  set name "scan_out\[$chain\]"
  if {[set clash [$block findNet $name]] ne "NULL"} {
    $clash rename "${name}_tie"
  }
  set output [odb::dbNet_create $block $name]
  $port connect $output
  [$gate findITerm Y] connect $output
  $gate setLocation {*}[$last getLocation]
  $gate setPlacementStatus PLACED

  puts [format "scan: chain %d %5d flops on %-8s from %s to %s%s" $chain [llength $order] [dict get $roots [$last getName]] \
    [[lindex $order 0] getName] [$last getName] [expr {$ends_on_synchronizer ? " (synchronizer moved off the end)" : ""}]]
}
close $file
global_connect
puts "scan: wrote $::env(PNR_DIR)/scan_chains.txt"
