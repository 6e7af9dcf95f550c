# Placed database with a third of its cells swapped to SLVT

read_db $::env(FAULT_IN)
set db [ord::get_db]

# Collect the logic cells and their SLVT twins
set cells {}
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {[regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [$master getName] -> stem flavour]} {
    if {$flavour eq "SL"} {
      incr slvt
    } elseif {[set twin [$db findMaster ${stem}SL]] ne "NULL"} {
      lappend cells $inst $twin
    }
  }
}

# Swap until SLVT passes a third of them
set total [expr {[llength $cells] / 2 + $slvt}]
set swapped 0
foreach {inst twin} $cells {
  if {3 * $slvt > $total} {
    break
  }
  $inst swapMaster $twin
  incr slvt
  incr swapped
}
puts "fault: swapped $swapped cells to SLVT, $slvt of about $total are SLVT now"
write_db $::env(FAULT_OUT)
