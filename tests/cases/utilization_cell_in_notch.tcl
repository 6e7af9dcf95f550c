# Placed database with a standard cell in the notch

read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set die [$block getDieArea]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch $box
  }
}

# Move the first buffer to the middle of the notch
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {([$notch xMin] + [$notch xMax]) / 2}] [expr {([$notch yMin] + [$notch yMax]) / 2}]
    puts "fault: moved [$inst getName] into the notch"
    break
  }
}

write_db $::env(FAULT_OUT)
