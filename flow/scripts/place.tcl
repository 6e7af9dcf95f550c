# Placement and scan stitching

set script_dir [file dirname [info script]]
source $script_dir/settings.tcl
set load_liberty 1
source $script_dir/load.tcl

read_db $::env(PNR_DIR)/3_scan.odb
if {![file exists $::env(PNR_SDC)]} {
  puts "place: ERROR no constraints at $::env(PNR_SDC)"
  exit 1
}

# Read the constraints and stop on any that match nothing
sta::redirect_string_begin
read_sdc $::env(PNR_SDC)
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[set unmatched [regexp -all {not found} $messages]]} {
  puts "place: ERROR $unmatched constraints in $::env(PNR_SDC) match nothing"
  exit 1
}

# Clock the lane gates ahead of their registers
# The tree puts each lane gate's clock pin about 300 ps ahead of the registers at SS (run 23b:
# 134 ps against a mean of 442 ps), so the gate's enable loses that much of the period once
# the tree is built. With ideal clocks the placer would not see it. The estimate applies to
# the gate's clock pin alone, since the gated clock pin is set back to zero.
set gate_clock_lead 300
set gate_clock_pins [get_pins -hierarchical *u_clock_gate.u_cell/CLK]
if {[llength $gate_clock_pins] != $lane_count} {
  puts "place: ERROR [llength $gate_clock_pins] lane gate clock pins found, $lane_count expected"
  exit 1
}
set_clock_latency -$gate_clock_lead $gate_clock_pins
set_clock_latency 0 [get_pins -hierarchical *u_clock_gate.u_cell/GCLK]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Estimate wires with the platform values, clock wires on M5
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer

source $script_dir/regions.tcl

# List the row pieces inside a region as {y left right}
proc region_rows {region} {
  global block
  set rows {}
  foreach box [$region getBoundaries] {
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set left [expr {max([$box xMin], [$row_box xMin])}]
      set right [expr {min([$box xMax], [$row_box xMax])}]
      if {$right > $left && [$row_box yMin] >= [$box yMin] && [$row_box yMax] <= [$box yMax]} {
        lappend rows [list [$row_box yMin] $left $right]
      }
    }
  }
  return [lsort -integer -index 0 [lsort -integer -index 1 $rows]]
}

# Measure each candidate region at the floorplan
set regions {}
foreach region [$block getRegions] {
  if {![regexp {^lane_([0-9]+)_candidate$} [$region getName] -> lane]} {
    continue
  }
  dict set regions $lane $region
  set cells [region_cells $block $lane]
  set cell_area 0.0
  foreach inst $cells {
    set cell_area [expr {$cell_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
  }
  set row_area 0.0
  foreach row [region_rows $region] {
    set row_area [expr {$row_area + ([lindex $row 2] - [lindex $row 1]) * double($row_height) / ($dbu * $dbu)}]
  }
  puts [format "place: region %s %d cells, %.1f um2 on %.1f um2 of rows, density %.1f%%" [$region getName] \
    [llength $cells] $cell_area $row_area [expr {100 * $cell_area / $row_area}]]
}

# Close the short leg's open rows to global placement
# Filled to a third of the slices' density, they draw each lane's cost logic east, away from
# its code table (runs 22 and 23 in runs/). Hard blockages cover the rows south and west of the
# short tables and the gaps between their columns while global placement runs. They go again
# before legalization, so that repair, the tree and the tap cells keep every row. The south
# rows along the edge stay open for the ring station.
set notch [[lindex [$block getBlockages] 0] getBBox]
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
set short_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pattern $short_macro_patterns {
    if {[string match $pattern [$inst getName]]} {
      lappend short_boxes [$inst getBBox]
      break
    }
  }
}
if {[llength $short_boxes] != 2 * $lane_count} {
  puts "place: ERROR [llength $short_boxes] short tables found, [expr {2 * $lane_count}] expected"
  exit 1
}
set column_edges {}
set short_bottom [$core yMax]
foreach box $short_boxes {
  dict set column_edges [$box xMin] [$box xMax]
  set short_bottom [expr {min($short_bottom, [$box yMin])}]
}
set leg_west [expr {[$notch xMin] - round($notch_strip_width * $dbu)}]
set ring_rows_height 10.8
set leg_south [expr {[$core yMin] + round($ring_rows_height * $dbu)}]
set leg_top [expr {$short_bottom - $halo}]
set closures [list [list $leg_west $leg_south [$core xMax] $leg_top]]
set west_edge $leg_west
foreach column_west [lsort -integer [dict keys $column_edges]] {
  lappend closures [list $west_edge $leg_top [expr {$column_west - $halo}] [$notch yMin]]
  set west_edge [expr {[dict get $column_edges $column_west] + $halo}]
}
set short_leg_blockages {}
foreach box $closures {
  lassign $box x0 y0 x1 y1
  lappend short_leg_blockages [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  puts [format "place: short leg closed from (%.3f, %.3f) to (%.3f, %.3f) um" \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

# Place timing and routability driven
# The candidate regions guide the floorplan only. Spreading their cells over the region rows
# separated the registers from their logic and cost 160 ps (run 3 in runs/), so the placer
# keeps each lane's logic against its macro pins on its own.
set start [clock seconds]
global_placement -timing_driven -routability_driven -density $place_density
puts "place: global placement after [expr {[clock seconds] - $start}] s"

# Open the short leg again
foreach blockage $short_leg_blockages {
  odb::dbBlockage_destroy $blockage
}
write_db $::env(PNR_DIR)/4_gpl.odb
puts "place: wrote $::env(PNR_DIR)/4_gpl.odb"

source $script_dir/scan_stitch.tcl

# Buffer the ports
# Sign-off wants a buffer between every switching port and the logic behind it. The tool
# leaves out clocks and the inputs held by case analysis (scan_en, scan_mode). It runs after
# stitching, so that the scan ports get theirs too.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Buffer the ports that buffer_ports leaves out
# It skips the inputs held by case analysis and the scan outputs, whose AND gates are then
# constant. A buffer goes between each of these ports and its net, at the port's pin.
set port_master [[ord::get_db] findMaster $port_buffer]
set added_port_buffers 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net isSpecial] || [lsearch {clk ring_clk} [$port getName]] >= 0} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  set name [string map {[ _ ] ""} [$port getName]]
  set buffer [odb::dbInst_create $block $port_master ${name}_port_buffer]
  set inner [odb::dbNet_create $block ${name}_port_net]
  if {[$port getIoType] eq "INPUT"} {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $port disconnect
    $port connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr added_port_buffers
}
puts "place: $added_port_buffers ports buffered by hand"
detailed_placement

# Stop on endpoints that no constraint reaches, now that every scan input is connected
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set messages [sta::redirect_string_end]
if {[regexp {There are ([0-9]+) unconstrained endpoints} $messages -> unconstrained]} {
  puts [string range $messages 0 2000]
  puts "place: ERROR $unconstrained unconstrained endpoints"
  exit 1
}
puts "place: constraints reach every endpoint"

# Repair slew, capacitance and fanout, then legalize
# Case analysis is lifted from held inputs meanwhile, because repair skips the nets it holds and scan_en reaches every scan flop.
set held {}
foreach port [all_inputs] {
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$value eq "0" || $value eq "1"} {
    lappend held $port $value
    unset_case_analysis $port
  }
}
estimate_parasitics -placement
repair_design
foreach {port value} $held {
  set_case_analysis $value $port
}
detailed_placement

# Repair setup at the slow corner and legalize again
estimate_parasitics -placement
puts [format "place: WNS %.1f ps before repair_timing" [expr {[sta::worst_slack_cmd max] * 1e12}]]
repair_timing -setup -skip_pin_swap -skip_buffer_removal
detailed_placement
optimize_mirroring
check_placement -verbose
puts "place: legalized after [expr {[clock seconds] - $start}] s"

# Count candidate cells that legalization moved out of their region
dict for {lane region} $regions {
  set outside 0
  set cells [region_cells $block $lane]
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set inside 0
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        set inside 1
      }
    }
    incr outside [expr {!$inside}]
  }
  puts "place: [$region getName] [llength $cells] cells, $outside outside"
}

# Report timing at the slow corner
estimate_parasitics -placement
file mkdir $::env(PNR_DIR)/reports
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $::env(PNR_DIR)/reports/4_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(PNR_DIR)/reports/4_place_drv.rpt
report_checks -path_delay max -format end -group_path_count 10
puts [format "place: WNS %.1f ps, TNS %.1f ps at SS with ideal clocks" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]

# Report utilization over the L
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set die [$block getDieArea]
set notch [[lindex [$block getBlockages] 0] getBBox]
set l_area [expr {([$die dx] * double([$die dy]) - [$notch getDX] * double([$notch getDY])) / ($dbu * $dbu)}]
puts [format "place: %d instances, cells %.1f um2, macros %.1f um2, utilization over the L %.1f%%" \
  [llength [$block getInsts]] $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $l_area}]]

write_db $::env(PNR_DIR)/4_place.odb
puts "place: wrote $::env(PNR_DIR)/4_place.odb"
