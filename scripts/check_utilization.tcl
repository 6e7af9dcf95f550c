# Utilization over the L

# Targets
set spec_utilization 0.52
set spec_tolerance 0.01

set placed_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/pnr/6_final.odb"}]
set synth_db [expr {[info exists ::env(CHECK_SYNTH_DB)] ? $::env(CHECK_SYNTH_DB) : "build/flow/results/crm/1_synth.odb"}]
foreach file [list $placed_db $synth_db] {
  if {![file exists $file]} {
    puts "check_utilization: FAIL $file is missing"
    exit 1
  }
}
source [file join [file dirname [info script]] .. flow scripts settings.tcl]

# Read the placed and the synthesized database
read_db $placed_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set synth [odb::dbDatabase_create]
odb::read_db $synth $synth_db
set synth_block [[$synth getChip] getBlock]
puts "check_utilization: reading $placed_db and $synth_db"

set failures {}
proc signal_pins {master} {
  return [llength [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}}]]
}
proc area_of {master} {
  global dbu
  return [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

# Find the notch, the placement blockage at the northeast corner
set die [$block getDieArea]
set notches {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && [$box getDX] > 0 && [$box getDY] > 0} {
    lappend notches [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $notches] != 1} {
  puts "check_utilization: FAIL found [llength $notches] placement blockages at the northeast corner instead of one notch"
  exit 1
}
lassign [lindex $notches 0] notch_x notch_y notch_right notch_top
set box_area [expr {[$die dx] * double([$die dy]) / ($dbu * $dbu)}]
set notch_area [expr {($notch_right - $notch_x) * double($notch_top - $notch_y) / ($dbu * $dbu)}]
set l_area [expr {$box_area - $notch_area}]
puts [format "check_utilization: bounding box %.1f um2, notch from (%.3f, %.3f) um of %.1f um2, L %.1f um2" \
  $box_area [expr {$notch_x / double($dbu)}] [expr {$notch_y / double($dbu)}] $notch_area $l_area]

# Sum the placed areas and look for instances in the notch
# Taps, end caps, fill and decaps are known by their LEF class, or by having no signal pin.
set physical_classes {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL CORE_FEEDTHROUGH ENDCAP*}
set logic_area 0.0
set macro_area 0.0
set physical_area 0.0
set unplaced 0
set intruders {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set master [$inst getMaster]
  set area [area_of $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[lsearch -glob $physical_classes [$master getType]] >= 0 || ![signal_pins $master]} {
    set physical_area [expr {$physical_area + $area}]
  } else {
    set logic_area [expr {$logic_area + $area}]
  }
  set box [$inst getBBox]
  if {[$box xMax] > $notch_x && [$box xMin] < $notch_right && [$box yMax] > $notch_y && [$box yMin] < $notch_top} {
    lappend intruders [$inst getName]
  }
}
if {$unplaced} {
  puts "check_utilization: $unplaced instances are not placed and not counted"
}
foreach {name area} [list "logic cells and macros" [expr {$logic_area + $macro_area}] "everything placed" [expr {$logic_area + $macro_area + $physical_area}]] {
  puts [format "check_utilization: %-22s %9.1f um2, %5.1f%% over the L, %5.1f%% over the bounding box" $name $area \
    [expr {100 * $area / $l_area}] [expr {100 * $area / $box_area}]]
}
puts [format "check_utilization:   standard cells %.1f um2, macros %.1f um2, taps, end caps, fill and decaps %.1f um2" $logic_area $macro_area $physical_area]
if {[llength $intruders]} {
  lappend failures "instances in the notch: [llength $intruders] ([lrange $intruders 0 4])"
}

# Size the synthesized logic as the floorplan does, every flop at its scan twin's width
set synth_cells 0.0
set synth_macros 0.0
set scan_growth 0.0
set flops 0
foreach inst [$synth_block getInsts] {
  set master [$inst getMaster]
  set area [area_of $master]
  if {[$master isBlock]} {
    set synth_macros [expr {$synth_macros + $area}]
    continue
  }
  set synth_cells [expr {$synth_cells + $area}]
  if {[regexp $scan_flop_pattern [$master getName] -> drive flavour]} {
    set twin [$synth findMaster [format $scan_twin_format $drive $flavour]]
    if {$twin eq "NULL"} {
      lappend failures "[$master getName] has no scan twin"
      continue
    }
    set scan_growth [expr {$scan_growth + ([$twin getWidth] - [$master getWidth]) * double([$master getHeight]) / ($dbu * $dbu)}]
    incr flops
  }
}
set synthesized [expr {$synth_cells + $scan_growth + $synth_macros}]
set utilization [expr {$synthesized / $l_area}]
puts [format "check_utilization: synthesized cells %.1f um2, scan growth %.1f um2 over %d flops, macros %.1f um2" \
  $synth_cells $scan_growth $flops $synth_macros]
puts [format "check_utilization: synthesized logic and macros %.1f%% over the L, %.1f%% over the bounding box" \
  [expr {100 * $utilization}] [expr {100 * $synthesized / $box_area}]]
if {abs($utilization - $spec_utilization) > $spec_tolerance + 1e-9} {
  lappend failures [format "synthesized utilization over the L %.1f%% is outside %.0f%% +- %.0f" \
    [expr {100 * $utilization}] [expr {100 * $spec_utilization}] [expr {100 * $spec_tolerance}]]
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "check_utilization: FAIL $failure"
  }
  exit 1
}
puts [format "check_utilization: PASS %.1f%% over the L at synthesis, target %.0f%% +- %.0f, notch empty" \
  [expr {100 * $utilization}] [expr {100 * $spec_utilization}] [expr {100 * $spec_tolerance}]]
