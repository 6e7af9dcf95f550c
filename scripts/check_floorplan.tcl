# Floorplan and scan check

# Targets
set spec_utilization 0.52
set spec_utilization_tolerance 0.02
set spec_region_density 0.55
set spec_region_share 0.80
set spec_notch_width 0.35
set spec_notch_height 0.40
set spec_signal_layers {M2 M7}
set spec_power_layers {M8 M9}
set spec_chain_count 8
set spec_orients {R0 MX MY R180}
set spec_eco_window 8.0
set spec_eco_room 15.0

set placed_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/pnr/4_place.odb"}]
set floorplan_db [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "build/pnr/3_scan.odb"}]
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/scripts/settings.tcl"}]
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]

set passed 0
set failed 0
proc result {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "check_floorplan: PASS $name: $detail"
  } else {
    incr failed
    puts "check_floorplan: FAIL $name: $detail"
  }
}
proc finish {} {
  global passed failed open_items
  puts "check_floorplan: $passed passed, $failed failed, $open_items open"
  exit [expr {$failed > 0}]
}

# Report an item that signoff/pending may list as a known miss
# A listed item that fails is open, and one that passes must come off the list.
set open_items 0
proc listed_result {name key ok detail} {
  global open_items pending_keys
  if {[lsearch -exact $pending_keys check_floorplan_$key] < 0} {
    result $name $ok $detail
  } elseif {$ok} {
    result $name 0 "$detail, but check_floorplan_$key is still in the pending list"
  } else {
    incr open_items
    puts "check_floorplan: OPEN $name: $detail (check_floorplan_$key in the pending list)"
  }
}

# Read the settings and both databases
foreach file [list $settings $placed_db $floorplan_db] {
  if {![file exists $file]} {
    result inputs 0 "$file is missing"
    finish
  }
}
source $settings
source [file join [file dirname [info script]] .. flow scripts regions.tcl]

# Read the keys of the pending list
if {![file exists $pending_file]} {
  result inputs 0 "$pending_file is missing"
  finish
}
set pending_keys {}
set stream [open $pending_file]
while {[gets $stream line] >= 0} {
  if {[regexp {^([^#\s]\S*)} $line -> key]} {
    lappend pending_keys $key
  }
}
close $stream
read_db $placed_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set floorplan_block [[$floorplan getChip] getBlock]

proc area_of {master} {
  global dbu
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Check the outline and the notch
set die [$block getDieArea]
set blockages [$block getBlockages]
if {[llength $blockages] != 1} {
  result notch 0 "expected one placement blockage for the notch, found [llength $blockages]"
  finish
}
set notch [corners [[lindex $blockages 0] getBBox]]
lassign $notch notch_x notch_y notch_right notch_top
set width_share [expr {($notch_right - $notch_x) / double([$die dx])}]
set height_share [expr {($notch_top - $notch_y) / double([$die dy])}]
result notch [expr {$notch_right == [$die xMax] && $notch_top == [$die yMax] && abs($width_share - $spec_notch_width) < 0.01 && abs($height_share - $spec_notch_height) < 0.01}] \
  [format "%.1f%% of the width and %.1f%% of the height at the northeast corner" [expr {100 * $width_share}] [expr {100 * $height_share}]]
set covered 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMin] <= $notch_x && [$box xMax] >= $notch_right && [$box yMax] >= $notch_top && [$box yMin] - $notch_y < round(0.1 * $dbu)} {
      incr covered
      break
    }
  }
}
set routing_layers [llength [lmap layer [$tech getLayers] {expr {[$layer getType] eq "ROUTING" ? $layer : [continue]}}]]
result notch_obstructions [expr {$covered == $routing_layers}] "$covered of $routing_layers routing layers obstructed over the notch"

# Hold the rows as far from the notch as the core is from the die's west edge
set edge_margin [$die dx]
foreach row [$block getRows] {
  set edge_margin [expr {min($edge_margin, [[$row getBBox] xMin] - [$die xMin])}]
}
set near_notch [list [expr {$notch_x - $edge_margin}] [expr {$notch_y - $edge_margin}] $notch_right $notch_top]
set rows_near_notch 0
foreach row [$block getRows] {
  if {[overlaps [corners [$row getBBox]] $near_notch]} {
    incr rows_near_notch
  }
}
result notch_rows [expr {$rows_near_notch == 0}] \
  [format "%d rows come closer than %.2f um, the core's inset from the die, to the notch" $rows_near_notch [expr {$edge_margin / double($dbu)}]]

# Check utilization over the L at the floorplan
set l_area [expr {([$die dx] * double([$die dy]) - ($notch_right - $notch_x) * double($notch_top - $notch_y)) / ($dbu * $dbu)}]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    set used [expr {$used + [area_of [$inst getMaster]]}]
  }
}
set utilization [expr {$used / $l_area}]
result utilization [expr {abs($utilization - $spec_utilization) <= $spec_utilization_tolerance}] \
  [format "%.1f%% over the L at the floorplan, target %.0f%% +- %.0f" [expr {100 * $utilization}] [expr {100 * $spec_utilization}] [expr {100 * $spec_utilization_tolerance}]]
result utilization_setting [expr {$target_utilization == $spec_utilization && $aspect_ratio == 1.5 && $notch_width_fraction == $spec_notch_width && $notch_height_fraction == $spec_notch_height}] \
  "flow targets $target_utilization at $aspect_ratio:1, notch $notch_width_fraction x $notch_height_fraction"

# Check each candidate region's cell density at the floorplan
set regions [$floorplan_block getRegions]
result regions_present [expr {[llength $regions] >= $lane_count}] "[llength $regions] candidate regions"
foreach region $regions {
  if {![regexp {^lane_([0-9]+)_candidate$} [$region getName] -> lane]} {
    continue
  }
  set boxes [lmap box [$region getBoundaries] {corners $box}]
  set row_area 0.0
  foreach row [$floorplan_block getRows] {
    lassign [corners [$row getBBox]] x0 y0 x1 y1
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$y0 >= $by0 && $y1 <= $by1 && min($x1, $bx1) > max($x0, $bx0)} {
        set row_area [expr {$row_area + (min($x1, $bx1) - max($x0, $bx0)) * double($y1 - $y0) / ($dbu * $dbu)}]
      }
    }
  }
  set cell_area 0.0
  foreach inst [region_cells $floorplan_block $lane] {
    set cell_area [expr {$cell_area + [area_of [$inst getMaster]]}]
  }
  set density [expr {$row_area > 0 ? $cell_area / $row_area : 1.0}]
  result region_density [expr {$density <= $spec_region_density}] \
    [format "%s %.1f%% (%.0f um2 of cells on %.0f um2 of rows)" [$region getName] [expr {100 * $density}] $cell_area $row_area]
}

# Check how much of each lane's candidate logic placement keeps in its region
foreach region [$block getRegions] {
  if {![regexp {^lane_([0-9]+)_candidate$} [$region getName] -> lane]} {
    continue
  }
  set boxes [lmap box [$region getBoundaries] {corners $box}]
  set cells [region_cells $block $lane]
  set total [llength $cells]
  set inside 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
        incr inside
        break
      }
    }
  }

  # Measure from the cells' centre to the nearest pin of the code table
  set center_x [expr {$total ? $sum_x / $total : 0.0}]
  set center_y [expr {$total ? $sum_y / $total : 0.0}]
  set distance -1.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp $lane_pattern [$inst getName] -> found] || $found != $lane || ![string match *code_table* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL"} {
        set pin [$iterm getBBox]
        set gap [expr {hypot(($center_x - ([$pin xMin] + [$pin xMax]) / 2.0) / $dbu, ($center_y - ([$pin yMin] + [$pin yMax]) / 2.0) / $dbu)}]
        if {$distance < 0 || $gap < $distance} {
          set distance $gap
        }
      }
    }
  }
  set share [expr {$total ? double($inside) / $total : 0.0}]
  listed_result region_share region_share_lane_$lane [expr {$share >= $spec_region_share && $distance >= 0}] \
    [format "%s holds %d of its %d cells (%.1f%%, at least %.0f%%), centre at (%.1f, %.1f) um, %.1f um from its code table's nearest pin" \
      [$region getName] $inside $total [expr {100 * $share}] [expr {100 * $spec_region_share}] [expr {$center_x / $dbu}] [expr {$center_y / $dbu}] $distance]
}

# Check macros for the notch, the die, the grid, halos and orientation
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
foreach inst $macros {
  set box [corners [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  set name [$inst getName]
  set halo [$inst getHalo]
  if {[overlaps $box $notch]} {
    result macro_notch 0 "$name lies in the notch"
  }
  if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax] || $x0 % $grid || $y0 % $grid} {
    result macro_grid 0 "$name is outside the die or off the manufacturing grid"
  }
  if {[lsearch $spec_orients [$inst getOrient]] < 0} {
    result macro_orient 0 "$name is turned to [$inst getOrient]"
  }
  if {$halo eq "NULL"} {
    result macro_halo 0 "$name has no halo"
    continue
  }
  set keep_out [list [expr {$x0 - [$halo xMin]}] [expr {$y0 - [$halo yMin]}] [expr {$x1 + [$halo xMax]}] [expr {$y1 + [$halo yMax]}]]
  foreach other $macros {
    if {$other ne $inst && [overlaps [corners [$other getBBox]] $keep_out]} {
      result macro_halo 0 "[$other getName] lies in the halo of $name"
    }
  }
}
result macros [expr {[llength $macros] == 18}] "[llength $macros] macros checked for notch, die, grid, halo and orientation"

# Check pin sides and layers
proc side_of {bterm} {
  global die notch_x notch_y
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq "" || [$bpin getPlacementStatus] eq "NONE"} {
    return unplaced
  }
  set box [$bpin getBBox]
  set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
  set direction [expr {[$layer getDirection] eq "HORIZONTAL" ? "horizontal" : "vertical"}]
  if {[$box xMin] == [$die xMin]} {
    return "west $direction"
  }
  if {[$box yMin] == [$die yMin]} {
    return [expr {[$box xMin] >= $notch_x ? "south_leg $direction" : "south $direction"}]
  }
  if {[$box yMax] == $notch_y && [$box xMin] >= $notch_x} {
    return "notch_south $direction"
  }
  if {[$box xMax] == $notch_x && [$box yMin] >= $notch_y} {
    return "notch_west $direction"
  }
  return "elsewhere $direction"
}
set pin_errors 0
set lane_bits 24
set supply_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[lsearch $spec_power_layers [[$box getTechLayer] getName]] < 0} {
          incr pin_errors
          puts "check_floorplan:   supply pin $name is on [[$box getTechLayer] getName]"
        }
      }
    }
    incr supply_pins
    continue
  }
  set side [side_of $bterm]
  set expected ""
  if {[regexp {^(pix_in_|clk$|rst_n$)} $name]} {
    set expected "west horizontal"
  } elseif {[regexp {^code_out_data\[([0-9]+)\]$} $name -> bit]} {
    set expected [expr {$bit < 2 * $lane_bits ? "notch_south vertical" : "notch_west horizontal"}]
  } elseif {$name eq "code_out_valid"} {
    set expected "notch_west horizontal"
  } elseif {[regexp {^(ring_|scan_)} $name]} {
    set expected "south_leg vertical"
  }
  if {$expected eq "" || $side ne $expected} {
    incr pin_errors
    if {$pin_errors <= 10} {
      puts "check_floorplan:   $name is on $side, expected $expected"
    }
  }
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin ne ""} {
    set level [[[lindex [$bpin getBoxes] 0] getTechLayer] getRoutingLevel]
    if {$level < [[$tech findLayer [lindex $spec_signal_layers 0]] getRoutingLevel] || $level > [[$tech findLayer [lindex $spec_signal_layers 1]] getRoutingLevel]} {
      incr pin_errors
      puts "check_floorplan:   $name is on a layer outside [join $spec_signal_layers -]"
    }
  }
}
result pins [expr {$pin_errors == 0}] "$pin_errors of [llength [$block getBTerms]] ports on the wrong side or layer, $supply_pins supply ports on [join $spec_power_layers { or }]"

# Check routing layers in the settings and the database
set min_level [[$tech findLayer [lindex $spec_signal_layers 0]] getRoutingLevel]
set max_level [[$tech findLayer [lindex $spec_signal_layers 1]] getRoutingLevel]
result routing_layers [expr {$signal_min_layer eq [lindex $spec_signal_layers 0] && $signal_max_layer eq [lindex $spec_signal_layers 1] && [$block getMinRoutingLayer] == $min_level && [$block getMaxRoutingLayer] == $max_level}] \
  "settings $signal_min_layer-$signal_max_layer, database levels [$block getMinRoutingLayer]-[$block getMaxRoutingLayer], target [join $spec_signal_layers -]"

# Follow clock pins back to a port through gates and buffers
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}
proc single_input {inst} {
  set inputs [lmap pin [$inst getITerms] {expr {[$pin getIoType] eq "INPUT" && [$pin getSigType] eq "SIGNAL" ? $pin : [continue]}}]
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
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
      set next [single_input $inst]
    }
    if {$next eq ""} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}
proc synchronizer_input {flop clock} {
  global asynchronous_inputs
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[lsearch $asynchronous_inputs [$bterm getName]] >= 0}]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      return [expr {[clock_port $inst] ne $clock}]
    }
    set next [single_input $inst]
    if {$next eq ""} {
      return 0
    }
    set net [$next getNet]
  }
  return 0
}

# Follow a net back through buffers to the port that drives it
proc source_port {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "" || [set next [single_input [$driver getInst]]] eq ""} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Check that no flop escaped scan replacement and every SE is on scan_en
set plain_flops 0
set scan_flops {}
set loose_enables 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(ASYNC_)?DFF} $master]} {
    incr plain_flops
  }
  if {[$inst findITerm SI] ne "NULL"} {
    dict set scan_flops [$inst getName] 0
    if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      incr loose_enables
    }
  }
}
result scan_replaced [expr {$plain_flops == 0 && $loose_enables == 0}] \
  "[dict size $scan_flops] scan flops, $plain_flops flops without scan, $loose_enables scan enables not on scan_en"

# Find the next scan input or scan_out gate behind a net, through repair buffers
# Name the output port that a net reaches directly or through a string of buffers
proc port_behind_buffer {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return ""
}

proc chain_successor {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
        if {[string match AND2* [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL" && [string match scan_out* [port_behind_buffer $output]]} {
            return [list gate $inst]
          }
        }
        if {[$inst findITerm SI] eq "NULL" && [single_input $inst] eq $iterm} {
          foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
              lappend next_nets [$output getNet]
            }
          }
        }
      }
    }
    set nets $next_nets
  }
  return {}
}

# Trace each chain from scan_in to the AND gate at scan_out
set chain_errors 0
for {set chain 0} {$chain < $spec_chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set flops {}
  set gate ""
  while {$net ne "NULL"} {
    lassign [chain_successor $net] kind next
    if {$kind ne "flop"} {
      set gate [expr {$kind eq "gate" ? $next : ""}]
      break
    }
    if {[dict get $scan_flops [$next getName]] != 0} {
      puts "check_floorplan:   chain $chain meets [$next getName] twice"
      incr chain_errors
      break
    }
    dict set scan_flops [$next getName] [expr {$chain + 1}]
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  set problems {}
  if {![llength $flops]} {
    lappend problems "no flops"
  } else {
    set clocks [lsort -unique [lmap flop $flops {clock_port $flop}]]
    set lanes [lsort -unique [lmap flop $flops {expr {[regexp $lane_pattern [$flop getName] -> lane] ? $lane : "none"}}]]
    if {[llength $clocks] != 1} {
      lappend problems "crosses clocks [join $clocks {, }]"
    }
    if {$chain < 2 * $lane_count && ($clocks ne $core_clock || $lanes ne [expr {$chain / 2}])} {
      lappend problems "holds $clocks lanes $lanes instead of lane [expr {$chain / 2}] on $core_clock"
    }
    if {$chain == 2 * $lane_count && ($clocks ne $core_clock || $lanes ne "none")} {
      lappend problems "holds $clocks lanes $lanes instead of common $core_clock logic"
    }
    if {$chain == 2 * $lane_count + 1 && $clocks ne $ring_clock} {
      lappend problems "holds $clocks instead of $ring_clock"
    }
    if {[synchronizer_input [lindex $flops end] [clock_port [lindex $flops end]]]} {
      lappend problems "ends on synchronizer first stage [[lindex $flops end] getName]"
    }
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  set out_net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
  while {$out_net ne "NULL" && [set port_driver [driver_of $out_net]] ne "" && [string match BUF* [[[$port_driver getInst] getMaster] getName]]} {
    set out_net [[[$port_driver getInst] findITerm A] getNet]
  }
  if {$gate eq "" || $out eq "NULL" || [[$gate findITerm Y] getNet] ne $out_net || ([source_port [[$gate findITerm A] getNet]] ne "scan_en" && [source_port [[$gate findITerm B] getNet]] ne "scan_en")} {
    lappend problems "scan_out\[$chain\] is not the chain end AND scan_en"
  }
  if {[llength $problems]} {
    incr chain_errors
    puts "check_floorplan:   chain $chain: [join $problems {; }]"
  } else {
    puts "check_floorplan:   chain $chain: [llength $flops] flops on [lindex $clocks 0]"
  }
}
set unchained [llength [lmap {name chain} $scan_flops {expr {$chain == 0 ? $name : [continue]}}]]
result scan_chains [expr {$chain_errors == 0 && $unchained == 0 && $scan_chain_count == $spec_chain_count}] \
  "$spec_chain_count chains traced, $chain_errors with faults, $unchained scan flops in no chain"

# Check the room for the ECO beside each lane's set-choice state
proc overlap_area {a b} {
  global dbu
  set width [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
  set height [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
  return [expr {$width > 0 && $height > 0 ? $width * double($height) / ($dbu * $dbu) : 0.0}]
}
# Free row area, without taps and filler, inside a window around the state flops' centre.
set half [expr {round($spec_eco_window * $dbu)}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set state_flops {}
  foreach inst [$block getInsts] {
    if {[regexp $lane_pattern [$inst getName] -> found] && $found == $lane && [regexp {u_set_choice\.state\\?\[} [$inst getName]]} {
      lappend state_flops $inst
    }
  }
  if {![llength $state_flops]} {
    result eco_room 0 "lane $lane has no set-choice state flops"
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach flop $state_flops {
    lassign [$flop getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set center_x [expr {$sum_x / [llength $state_flops]}]
  set center_y [expr {$sum_y / [llength $state_flops]}]
  set window [list [expr {$center_x - $half}] [expr {$center_y - $half}] [expr {$center_x + $half}] [expr {$center_y + $half}]]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [overlap_area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $window]}]
  }
  set used 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match FILL* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set used [expr {$used + [overlap_area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $window]}]
  }
  set free [expr {$row_area - $used}]
  result eco_room [expr {$free >= $spec_eco_room}] \
    [format "lane %d: %.1f um2 free of %.1f um2 of rows within %.0f um of the state flops, at least %.0f um2" $lane $free $row_area $spec_eco_window $spec_eco_room]
}

# Check that every signal port has a buffer of its own
set unbuffered {}
set clock_ports {clk ring_clk}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [lsearch $clock_ports [$bterm getName]] >= 0} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    lappend unbuffered [$bterm getName]
  }
}
result port_buffers [expr {[llength $unbuffered] == 0}] \
  "[llength $unbuffered] signal ports without a buffer of their own[expr {[llength $unbuffered] ? ": [lrange $unbuffered 0 9]" : ""}]"

finish
