# Pin placement on the west, notch and south edges

set script_dir [file dirname [info script]]
source $script_dir/settings.tcl
source $script_dir/load.tcl

read_db $::env(PNR_DIR)/3_pdn.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]
set notch [[lindex [$block getBlockages] 0] getBBox]
set notch_x [$notch xMin]
set notch_y [$notch yMin]
set margin [expr {round($pin_corner_margin * $dbu)}]
set length [expr {round($pin_length * $dbu)}]

# List the bits of a bus in bit order
proc bus {name} {
  global block
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^[string map {[ \\[ ] \\]} $name](\\\[(\[0-9\]+)\\\])?\$" [$bterm getName] -> - index]} {
      lappend bits [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
    }
  }
  if {![llength $bits]} {
    puts "pins: ERROR no port $name"
    exit 1
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Find the longest stretch of the west edge that no macro covers
set covered {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box xMin] <= round($macro_halo * $dbu)} {
    lappend covered [list [expr {[$box yMin] - round($macro_halo * $dbu)}] [expr {[$box yMax] + round($macro_halo * $dbu)}]]
  }
}
set west_low 0
set west_high 0
set free_low 0
foreach span [lsort -integer -index 0 $covered] {
  lassign $span low high
  if {$low - $free_low > $west_high - $west_low} {
    set west_low $free_low
    set west_high $low
  }
  set free_low [expr {max($free_low, $high)}]
}
if {$die_height - $free_low > $west_high - $west_low} {
  set west_low $free_low
  set west_high $die_height
}

# Order the west edge from south to north, lanes in index order with the controls and clock between lanes 0 and 1
set lanes {}
set intensity [bus pix_in_intensity]
set motion [bus pix_in_motion]
set per_lane_intensity [expr {[llength $intensity] / $lane_count}]
set per_lane_motion [expr {[llength $motion] / $lane_count}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  lappend lanes [concat \
    [lrange $intensity [expr {$lane * $per_lane_intensity}] [expr {($lane + 1) * $per_lane_intensity - 1}]] \
    [lrange $motion [expr {$lane * $per_lane_motion}] [expr {($lane + 1) * $per_lane_motion - 1}]]]
}
set west_pins [concat [lindex $lanes 0] [bus pix_in_valid] [bus pix_in_sof] [bus pix_in_eol] [bus clk] [bus rst_n] {*}[lrange $lanes 1 end]]

# Split the output bus between the two inner edges of the notch
set code_out [bus code_out_data]
set lane_width [expr {[llength $code_out] / $lane_count}]
set notch_south_pins [lrange $code_out 0 [expr {($lane_count - 1) * $lane_width - 1}]]
set notch_west_pins [concat [bus code_out_valid] [lrange $code_out [expr {($lane_count - 1) * $lane_width}] end]]

# Order the south edge from west to east, scan inputs first and scan outputs last
set south_pins [concat [bus scan_in] [bus scan_en] [bus scan_mode] [bus ring_clk] [bus ring_rst_n] \
  [bus ring_in_valid] [bus ring_in_ready] [bus ring_in_data] \
  [bus ring_out_data] [bus ring_out_valid] [bus ring_out_ready] [bus scan_out]]

# Collect the supply shapes of each layer
# Pins are placed after the power grid, so that none lands on a strap. An M5 pin at the
# notch's south edge reaches into the core and shorted to a VDD strap there.
set supply_shapes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict lappend supply_shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Tell whether a pin box comes within the layer's spacing of a supply shape
proc on_supply {layer x0 y0 x1 y1} {
  global supply_shapes
  if {![dict exists $supply_shapes [$layer getName]]} {
    return 0
  }
  set space [$layer getSpacing]
  foreach shape [dict get $supply_shapes [$layer getName]] {
    lassign $shape left bottom right top
    if {$x0 < $right + $space && $x1 > $left - $space && $y0 < $top + $space && $y1 > $bottom - $space} {
      return 1
    }
  }
  return 0
}

# Spread pins evenly on the layer's tracks between two points of an edge
proc spread {pins layer_name low high fixed side} {
  global block tech dbu length
  set layer [$tech findLayer $layer_name]
  set width [$layer getWidth]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set count [llength $pins]
  set pitch [expr {(($high - $low) / $count) / $step * $step}]
  if {$pitch < 2 * $step} {
    puts "pins: ERROR [llength $pins] pins do not fit on $layer_name"
    exit 1
  }
  set start [expr {$low + ($high - $low - ($count - 1) * $pitch) / 2}]
  set start [expr {($start - $origin) / $step * $step + $origin}]
  set offset [expr {$side * $length / 2}]
  set moved 0
  foreach pin $pins {
    set track $start
    while 1 {
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set box [list [expr {$fixed + $offset - $length / 2}] [expr {$track - $width / 2}] [expr {$fixed + $offset + $length / 2}] [expr {$track + $width / 2}]]
      } else {
        set box [list [expr {$track - $width / 2}] [expr {$fixed + $offset - $length / 2}] [expr {$track + $width / 2}] [expr {$fixed + $offset + $length / 2}]]
      }
      if {![on_supply $layer {*}$box]} {
        break
      }
      incr track $step
      incr moved
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set location [list [expr {($fixed + $offset) / double($dbu)}] [expr {$track / double($dbu)}]]
      set size [list [expr {$length / double($dbu)}] [expr {$width / double($dbu)}]]
    } else {
      set location [list [expr {$track / double($dbu)}] [expr {($fixed + $offset) / double($dbu)}]]
      set size [list [expr {$width / double($dbu)}] [expr {$length / double($dbu)}]]
    }
    place_pin -pin_name $pin -layer $layer_name -location $location -pin_size $size -placed_status
    incr start $pitch
  }
  puts [format "pins: %3d on %s every %.3f um, %d tracks stepped off supply shapes" $count $layer_name [expr {$pitch / double($dbu)}] $moved]
}

# Place the four groups
spread $west_pins $pin_layer_horizontal [expr {$west_low + $margin}] [expr {$west_high - $margin}] 0 1
spread $notch_south_pins $pin_layer_vertical [expr {$notch_x + $margin}] [expr {$die_width - $margin}] $notch_y -1
spread $notch_west_pins $pin_layer_horizontal [expr {$notch_y + $margin}] [expr {$die_height - $margin}] $notch_x -1
spread $south_pins $pin_layer_vertical [expr {$notch_x + $margin}] [expr {$die_width - $margin}] 0 1

# Check that every port has a place
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "pins: ERROR [$bterm getName] has no place"
    incr unplaced
  }
}
if {$unplaced} {
  exit 1
}

# Write the pin order along each edge
set file [open $::env(PNR_DIR)/pin_order.txt w]
puts $file "# pin edge layer x_um y_um"
foreach {edge pins} [list west $west_pins notch_south $notch_south_pins notch_west $notch_west_pins south $south_pins] {
  foreach pin $pins {
    set box [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
    set layer [[lindex [[lindex [[$block findBTerm $pin] getBPins] 0] getBoxes] 0] getTechLayer]
    puts $file [format "%s %s %s %.3f %.3f" $pin $edge [$layer getName] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
close $file
puts "pins: wrote $::env(PNR_DIR)/pin_order.txt"

write_db $::env(PNR_DIR)/3_pins.odb
puts "pins: wrote $::env(PNR_DIR)/3_pins.odb"
