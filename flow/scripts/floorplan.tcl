# L-shaped floorplan

set script_dir [file dirname [info script]]
source $script_dir/settings.tcl
source $script_dir/load.tcl
source $script_dir/regions.tcl

read_verilog $::env(PNR_NETLIST)
link_design crm

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $site_name]] ne "NULL"} {
    set site $found
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Sum cell, scan and macro areas from the netlist
set cell_area 0.0
set scan_growth 0.0
set set_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict incr macro_sizes "[$master getName] [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]"
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp $scan_flop_pattern [$master getName] -> drive flavor]} {
    set twin [[ord::get_db] findMaster [format $scan_twin_format $drive $flavor]]
    set scan_growth [expr {$scan_growth + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
    incr flop_count
  }
}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  foreach inst [region_cells $block $lane] {
    set master [$inst getMaster]
    set set_area [expr {$set_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
puts [format "floorplan: standard cells %.1f um2, scan growth %.1f um2 over %d flops" $cell_area $scan_growth $flop_count]
puts [format "floorplan: macros %.1f um2" $macro_area]
dict for {key count} $macro_sizes {
  puts "floorplan:   $count x [lindex $key 0] [lindex $key 1] x [lindex $key 2] um"
}
puts [format "floorplan: candidate and set-choice cells %.1f um2 at %d sets" $set_area $num_sets]

# Find the tall macro, which sets the slice and band sizes
set tall_width 0.0
set tall_height 0.0
dict for {key count} $macro_sizes {
  if {[lindex $key 2] > $tall_height} {
    set tall_width [lindex $key 1]
    set tall_height [lindex $key 2]
  }
}

# Size the outline for a given placed area
proc outline {area} {
  global target_utilization aspect_ratio notch_width_fraction notch_height_fraction site_width row_height
  set l_area [expr {$area / $target_utilization}]
  set box_area [expr {$l_area / (1.0 - $notch_width_fraction * $notch_height_fraction)}]
  set height [expr {round(sqrt($box_area / $aspect_ratio) / $row_height) * $row_height}]
  set width [expr {round($aspect_ratio * $height / $site_width) * $site_width}]
  set notch_x [expr {$width - round($notch_width_fraction * $width / $site_width) * $site_width}]
  set notch_y [expr {$height - round($notch_height_fraction * $height / $row_height) * $row_height}]
  return [list $width $height $notch_x $notch_y]
}

# Check the slices at every allowed number of sets
set fit_failures 0
puts "floorplan: sets  width  height  slice  channel  band  region density"
foreach sets $set_counts_checked {
  set scaled [expr {$cell_area + $scan_growth - $set_area * (1.0 - double($sets) / $num_sets)}]
  lassign [outline [expr {$scaled + $macro_area}]] width height notch_x notch_y
  set slice [expr {($notch_x - $core_margin - $notch_strip_width) / $lane_count}]
  set channel [expr {$slice - 2 * $tall_width - $macro_halo}]
  set band [expr {$height - 2 * $core_margin - 2 * $tall_height}]
  set region_rows [expr {($channel - 2 * $macro_halo) * ($tall_height - $macro_halo) + ($slice - $macro_halo) * ($band - 2 * $macro_halo)}]
  set region_density [expr {$set_area * double($sets) / $num_sets / $lane_count / $region_rows}]
  puts [format "floorplan: %4d %7.2f %7.2f %6.2f %8.2f %5.2f %8.1f%%" $sets $width $height $slice $channel $band [expr {100 * $region_density}]]
  if {$channel < $channel_min_width || $region_density > $region_density_limit} {
    incr fit_failures
  }
}
if {$fit_failures} {
  puts "floorplan: ERROR lane slices do not fit at $fit_failures set counts"
  exit 1
}

# Size the outline for this netlist
lassign [outline [expr {$cell_area + $scan_growth + $macro_area}]] die_width die_height notch_x notch_y
set l_area [expr {$die_width * $die_height - ($die_width - $notch_x) * ($die_height - $notch_y)}]
puts [format "floorplan: die %.3f x %.3f um, notch from (%.3f, %.3f), L %.1f um2" $die_width $die_height $notch_x $notch_y $l_area]
puts [format "floorplan: utilization over the L %.1f%%" [expr {100 * ($cell_area + $scan_growth + $macro_area) / $l_area}]]

# Make rows over the bounding box, inset so that the edge rails keep their vias
initialize_floorplan -die_area "0 0 $die_width $die_height" -site $site_name \
  -core_area "$core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]"
source $platform_dir/openRoad/make_tracks.tcl

# Shorten the rows beside the notch, inset from its edges by the core margin
# A cell's rails overhang its row by half their width, so a row that ended at the notch edge would
# draw supply metal inside the notch.
set notch_x_dbu [expr {round($notch_x * $dbu)}]
set notch_y_dbu [expr {round($notch_y * $dbu)}]
set inset [expr {round($core_margin * $dbu)}]
set shortened 0
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set row_site [$row getSite]
  if {$y + [$row_site getHeight] <= $notch_y_dbu - $inset} {
    continue
  }
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site $x $y $orient $direction [expr {($notch_x_dbu - $inset - $x) / $spacing}] $spacing
  incr shortened
}
puts "floorplan: $shortened rows stop [format %.2f $core_margin] um short of the notch"

# Block the notch for placement and routing
set die_width_dbu [[$block getDieArea] xMax]
set die_height_dbu [[$block getDieArea] yMax]
odb::dbBlockage_create $block $notch_x_dbu $notch_y_dbu $die_width_dbu $die_height_dbu
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $notch_x_dbu $notch_y_dbu $die_width_dbu $die_height_dbu
  }
}

# Limit signal routing to M2-M7
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer

write_db $::env(PNR_DIR)/2_floorplan.odb
puts "floorplan: wrote $::env(PNR_DIR)/2_floorplan.odb"
