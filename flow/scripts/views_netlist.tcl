# Netlist view

source [file join [file dirname [info script]] views_load.tcl]
read_db $views_db

# Leave out taps, end caps, fill and decaps
# Chip timing and simulation read this netlist, and these cells have no signal pin. They are known by
# their LEF class, and a cell of another class without a signal pin is left out as well.
set physical_classes {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL CORE_FEEDTHROUGH ENDCAP*}
set removed {}
set instances 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set class [$master getType]
  set signal_pins [llength [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}}]]
  if {[lsearch -glob $physical_classes $class] >= 0 || $signal_pins == 0} {
    dict incr removed [$master getName]
  }
  incr instances
}
set count [tcl::mathop::+ 0 {*}[dict values $removed]]
puts "views_netlist: $count of $instances instances are physical only, in [dict size $removed] masters"
write_verilog -remove_cells [dict keys $removed] $views_dir/crm.v
puts "views_netlist: PASS wrote $views_dir/crm.v"
