# Placement picture

set script_dir [file dirname [info script]]
source $script_dir/settings.tcl
source $script_dir/load.tcl
source $script_dir/regions.tcl

read_db $::env(PICTURE_DB)

set block [ord::get_db_block]
set die [$block getDieArea]
set width 1200
set scale [expr {double($width) / [$die dx]}]
set height [expr {int(ceil([$die dy] * $scale))}]

# Start from a white canvas
set row [lrepeat $width {255 255 255}]
set pixels [lrepeat $height $row]

# Fill a rectangle given in database units
proc fill {box color} {
  global pixels scale width height
  lassign $box x0 y0 x1 y1
  set left [expr {max(0, int($x0 * $scale))}]
  set right [expr {min($width - 1, max($left, int($x1 * $scale) - 1))}]
  set top [expr {max(0, $height - int(ceil($y1 * $scale)))}]
  set bottom [expr {min($height - 1, max($top, $height - 1 - int($y0 * $scale)))}]
  for {set y $top} {$y <= $bottom} {incr y} {
    for {set x $left} {$x <= $right} {incr x} {
      lset pixels $y $x $color
    }
  }
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Draw the notch, the rows and the candidate regions
set notch [lindex [$block getBlockages] 0]
fill [box_of $notch] {90 90 90}
foreach row_object [$block getRows] {
  fill [box_of $row_object] {236 236 236}
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    fill [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {255 246 200}
  }
}

# Draw either the routing congestion map or the cells
if {[info exists ::env(PICTURE_HEATMAP)]} {
  set dbu [$block getDbUnitsPerMicron]

  # Color each grid cell by its usage, white at 0 and red at 100%
  set heatmap [open $::env(PICTURE_HEATMAP)]
  gets $heatmap header
  set histogram {0 0 0 0 0}
  while {[gets $heatmap line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 usage
    set level [expr {min(1.0, $usage / 100.0)}]
    set green [expr {int(255 * (1 - $level))}]
    set blue [expr {int(255 * max(0, 1 - 2 * $level))}]
    fill [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] [list 255 $green $blue]
    set bin [expr {min(4, int($usage / 25.0))}]
    lset histogram $bin [expr {[lindex $histogram $bin] + 1}]
  }
  close $heatmap
  puts "picture: grid cells under 25% / 50% / 75% / 100% / over 100% of capacity: [join $histogram { / }]"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      fill [box_of $inst] {120 120 150}
    }
  }
} else {
  # Color cells by lane, darker inside the candidate units
  set lane_colors {{214 39 40} {44 160 44} {31 119 180}}
  set dark_colors {{130 20 20} {20 95 20} {15 65 110}}
  set candidate_lane {}
  for {set lane 0} {$lane < [llength $lane_colors]} {incr lane} {
    foreach inst [region_cells $block $lane] {
      dict set candidate_lane $inst $lane
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      fill [box_of $inst] {120 120 150}
      continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    set name [$inst getName]
    set color {255 140 0}
    if {[dict exists $candidate_lane $inst]} {
      set color [lindex $dark_colors [dict get $candidate_lane $inst]]
    } elseif {[regexp $lane_pattern $name -> lane] && $lane < [llength $lane_colors]} {
      set color [lindex $lane_colors $lane]
    } elseif {[string match *ring* $name]} {
      set color {148 103 189}
    }
    fill [box_of $inst] $color
  }
}

# Mark the pins
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set size [expr {int(2.5 / $scale)}]
    fill [list [expr {$x - $size}] [expr {$y - $size}] [expr {$x + $size}] [expr {$y + $size}]] {0 0 0}
  }
}

# Write the PNG with filter type 0 on every line
set raw ""
foreach line $pixels {
  append raw \x00 [binary format c* [concat {*}$line]]
}
proc chunk {type data} {
  return [binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]
}
set file [open $::env(PICTURE_PNG) wb]
puts -nonewline $file \x89PNG\r\n\x1a\n
puts -nonewline $file [chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $file [chunk IDAT [zlib compress $raw]]
puts -nonewline $file [chunk IEND ""]
close $file
puts "picture: wrote $::env(PICTURE_PNG) ($width x $height)"
