# Placed database with a macro in the notch

read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set notch [[lindex [$block getBlockages] 0] getBBox]

# Move the first short table into the notch and turn it by 90 degrees
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getHeight] < [$master getWidth] * 2} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setLocation [expr {[$notch xMin] + 10000}] [expr {[$notch yMin] + 10000}]
    puts "fault: moved [$inst getName] to the notch in R90"
    break
  }
}

write_db $::env(FAULT_OUT)
