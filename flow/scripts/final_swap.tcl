# Flavor swaps on the final database

set script_dir [file dirname [info script]]
source $script_dir/settings.tcl
source $script_dir/settings_route.tcl
source $script_dir/load.tcl
source $script_dir/corners.tcl

read_db $::env(PNR_DIR)/6_final.odb
set block [ord::get_db_block]

# Swap each listed cell to its listed flavor
set swapped 0
set file [open $::env(PNR_SWAPS)]
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line name fast
  set inst [$block findInst $name]
  set twin [[ord::get_db] findMaster $fast]
  if {$inst eq "NULL" || $twin eq "NULL"} {
    puts "final_swap: ERROR no cell $name or master $fast"
    exit 1
  }
  $inst swapMaster $twin
  incr swapped
}
close $file

# Write the database, DEF and netlist again
write_db $::env(PNR_DIR)/6_final.odb
write_def $::env(PNR_DIR)/6_final.def
write_verilog $::env(PNR_DIR)/6_final.v
puts "final_swap: $swapped cells swapped, wrote $::env(PNR_DIR)/6_final.odb, .def and .v"
