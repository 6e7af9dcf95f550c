# Macro placement in lane slices

set script_dir [file dirname [info script]]
source $script_dir/settings.tcl
source $script_dir/load.tcl

read_db $::env(PNR_DIR)/2_floorplan.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set halo [expr {round($macro_halo * $dbu)}]
set strip [expr {round($notch_strip_width * $dbu)}]

# Read the notch from its placement blockage
set notch [[lindex [$block getBlockages] 0] getBBox]
set notch_x [$notch xMin]
set notch_y [$notch yMin]

# Sort macros by lane and unit
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![regexp $lane_pattern $name -> lane]} {
    puts "macros: ERROR no lane in $name"
    exit 1
  }
  set role ""
  foreach pattern $north_macro_patterns {
    if {[string match $pattern $name]} {
      set role north
    }
  }
  foreach pattern $south_macro_patterns {
    if {[string match $pattern $name]} {
      set role south
    }
  }
  foreach pattern $short_macro_patterns level {0 1} {
    if {[string match $pattern $name]} {
      set role short_$level
    }
  }
  if {$role eq ""} {
    puts "macros: ERROR no role for $name"
    exit 1
  }
  dict lappend macros "$lane $role" $inst
}
foreach lane [lsort -integer [lsort -unique [lmap key [dict keys $macros] {lindex $key 0}]]] {
  foreach role {north south short_0 short_1} count {2 2 1 1} {
    if {![dict exists $macros "$lane $role"] || [llength [dict get $macros "$lane $role"]] != $count} {
      puts "macros: ERROR lane $lane needs $count $role macros"
      exit 1
    }
  }
}

# Find the centre of a master's first signal pin and the tracks of its layer
proc first_pin {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      return [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    }
  }
}
set probe_pin [first_pin [[lindex [dict get $macros "0 north"] 0] getMaster]]
set pin_layer [$probe_pin getTechLayer]
lassign [[$block findTrackGrid $pin_layer] getGridPatternY 0] track_origin track_count track_step
puts "macros: pins on [$pin_layer getName], tracks every [expr {$track_step / double($dbu)}] um"

# Snap a macro to the site grid in x and its pins onto tracks in y
proc place_on_grid {inst orient x y round_x round_y} {
  global site_width track_origin track_step
  set master [$inst getMaster]
  set pin [first_pin $master]
  set offset [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {$orient eq "MX" || $orient eq "R180"} {
    set offset [expr {[$master getHeight] - $offset}]
  }
  set x [expr {int([tcl::mathfunc::$round_x [expr {double($x) / $site_width}]]) * $site_width}]
  set y [expr {int([tcl::mathfunc::$round_y [expr {double($y + $offset - $track_origin) / $track_step}]]) * $track_step + $track_origin - $offset}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return [$inst getBBox]
}

# Derive slice and channel widths from the outline and macro sizes
set tall [[lindex [dict get $macros "0 north"] 0] getMaster]
set tall_width [$tall getWidth]
set tall_height [$tall getHeight]
set slice [expr {($notch_x - $strip - [$core xMin]) / double($lane_count)}]
set channel [expr {$slice - 2 * $tall_width - $halo}]
set band [expr {[$core dy] - 2 * $tall_height}]
puts [format "macros: slice %.2f um, channel %.2f um, middle band %.2f um, free strip %.2f um" \
  [expr {$slice / $dbu}] [expr {$channel / $dbu}] [expr {$band / double($dbu)}] $notch_strip_width]
if {$channel < $channel_min_width * $dbu} {
  puts "macros: ERROR channel under $channel_min_width um"
  exit 1
}

# Place the tall macros, pin edges facing across each channel
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set west_x [expr {[$core xMin] + $lane * $slice}]
  set east_x [expr {[$core xMin] + ($lane + 1) * $slice - $tall_width - $halo}]
  lassign [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $macros "$lane north"]] west east
  place_on_grid $west MY $west_x [expr {[$core yMax] - $tall_height}] ceil floor
  place_on_grid $east R0 $east_x [expr {[$core yMax] - $tall_height}] floor floor
  lassign [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $macros "$lane south"]] west east
  place_on_grid $west R180 $west_x [$core yMin] ceil ceil
  place_on_grid $east MX $east_x [$core yMin] floor ceil
}

# Place the short tables in lane columns of the short leg
set leg_column [expr {([$core xMax] - $notch_x) / double($lane_count)}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set upper [lindex [dict get $macros "$lane short_1"] 0]
  set lower [lindex [dict get $macros "$lane short_0"] 0]
  set short_width [[$upper getMaster] getWidth]
  set short_height [[$upper getMaster] getHeight]
  set x [expr {$notch_x + ($lane + 1) * $leg_column - $short_width}]
  set box [place_on_grid $upper R0 $x [expr {$notch_y - $strip - $short_height}] floor floor]
  place_on_grid $lower R0 $x [expr {[$box yMin] - $halo - $short_height}] floor floor
}

# Report the macros and give each a halo
foreach key [lsort [dict keys $macros]] {
  foreach inst [dict get $macros $key] {
    set box [$inst getBBox]
    puts [format "macros: %-60s %-5s (%8.3f, %8.3f) %s" [$inst getName] [lindex $key 1] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}
cut_rows -endcap_master $tap_master -halo_width_x $macro_halo -halo_width_y $macro_halo

# Define each lane's candidate region as its south channel and its part of the middle band
for {set lane 0} {$lane < $lane_count} {incr lane} {
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $macros "$lane south"]] west east
  set north_bottom [[[lindex [dict get $macros "$lane north"] 0] getBBox] yMin]
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set region [odb::dbRegion_create $block lane_${lane}_candidate]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$west_box xMax] [$core yMin] [$east_box xMin] [$west_box yMax]
  odb::dbBox_create $region [$west_box xMin] [$west_box yMax] [$east_box xMax] $north_bottom
}

write_db $::env(PNR_DIR)/3_macros.odb
puts "macros: wrote $::env(PNR_DIR)/3_macros.odb"
