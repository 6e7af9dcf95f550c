# Final layout with a supply rail half inside the notch

read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set die [$block getDieArea]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch $box
  }
}

# Lay a rail centred on the notch's south edge, as a full-width row would
set net [$block findNet VSS]
set swire [odb::dbSWire_create $net ROUTED]
set half [expr {[$block getDbUnitsPerMicron] * 9 / 1000}]
foreach name {M1 M2} {
  set layer [[ord::get_db_tech] findLayer $name]
  odb::dbSBox_create $swire $layer [expr {[$notch xMin] - 2000}] [expr {[$notch yMin] - $half}] \
    [expr {[$notch xMax] - 1080}] [expr {[$notch yMin] + $half}] FOLLOWPIN
}
puts "fault: added M1 and M2 VSS rails across the notch's south edge"

write_def $::env(FAULT_OUT)
