# Parasitics view

source [file join [file dirname [info script]] views_load.tcl]
read_db $views_db

# Stop on signal nets that carry no wire
set bare 0
set nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr nets
  if {[$net getWire] eq "NULL"} {
    incr bare
  }
}
puts "views_spef: $nets connected signal nets, $bare without routing"
if {$bare} {
  puts "views_spef: FAIL $views_db is not fully routed"
  exit 1
}

# Extract with the platform's RCX rules, which hold one RC set
set rules $platform_dir/rcx_patterns.rules
if {![file exists $rules]} {
  puts "views_spef: FAIL no RCX rules at $rules"
  exit 1
}
set start [clock seconds]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $views_dir/crm.spef
puts "views_spef: extracted with [file tail $rules] in [expr {[clock seconds] - $start}] s"
puts "views_spef: PASS wrote $views_dir/crm.spef"
