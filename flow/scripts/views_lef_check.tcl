# Read-back check of the abstract

set script_dir [file dirname [info script]]
source $script_dir/settings.tcl
set views_db $::env(VIEWS_ODB)
set lef $::env(VIEWS_DIR)/crm.lef

set failed 0
proc result {ok detail} {
  global failed
  if {$ok} {
    puts "views_lef_check: PASS $detail"
  } else {
    puts "views_lef_check: FAIL $detail"
    incr failed
  }
}

# Read the abstract in a fresh session
# The platform's technology LEF leaves its OVERLAP layer commented out, so it is added here as a
# chip's technology LEF would define it.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
odb::dbTechLayer_create [ord::get_db_tech] OVERLAP OVERLAP
read_lef $lef
set master [[ord::get_db] findMaster crm]
if {$master eq "NULL"} {
  puts "views_lef_check: FAIL $lef holds no macro crm"
  exit 1
}

# Read the database beside it
set database [odb::dbDatabase_create]
odb::read_db $database $views_db
set block [[$database getChip] getBlock]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# Compare class and size
result [expr {[$master getType] eq "BLOCK" && [$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
  [format "class %s, %.3f x %.3f um against the die's %.3f x %.3f um" [$master getType] \
    [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]

# Compare every pin's direction and shapes with the block's ports
proc shapes {boxes} {
  return [lsort [lmap box $boxes {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]]
}
set mismatched {}
foreach bterm [$block getBTerms] {
  set mterm [$master findMTerm [$bterm getName]]
  set port_boxes {}
  foreach bpin [$bterm getBPins] {
    lappend port_boxes {*}[$bpin getBoxes]
  }
  set pin_boxes {}
  if {$mterm ne "NULL"} {
    foreach mpin [$mterm getMPins] {
      lappend pin_boxes {*}[$mpin getGeometry]
    }
  }
  if {$mterm eq "NULL" || [$mterm getIoType] ne [$bterm getIoType] || [shapes $pin_boxes] ne [shapes $port_boxes]} {
    lappend mismatched [$bterm getName]
  }
}
result [expr {![llength $mismatched] && [llength [$master getMTerms]] == [llength [$block getBTerms]]}] \
  "[llength [$master getMTerms]] pins for [llength [$block getBTerms]] ports, [llength $mismatched] differ in direction or shape[expr {[llength $mismatched] ? " ([lrange $mismatched 0 4])" : ""}]"

# The obstructions and the OVERLAP outline are compared with the drawn shapes by check-outline

if {$failed} {
  puts "views_lef_check: FAIL $failed checks on $lef"
  exit 1
}
puts "views_lef_check: PASS $lef reads back with the block's size and pins"
