# Placed database without the notch blockage

read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set die [$block getDieArea]

# Remove the blockage at the northeast corner
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    odb::dbBlockage_destroy $blockage
    puts "fault: removed the notch blockage"
  }
}

write_db $::env(FAULT_OUT)
