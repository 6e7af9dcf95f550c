# ECO fill, outputs and timing

set script_dir [file dirname [info script]]
set flow_scripts $script_dir/../flow/scripts
source $flow_scripts/settings.tcl
source $flow_scripts/settings_route.tcl
source $flow_scripts/load.tcl
source $flow_scripts/corners.tcl

set eco_dir $::env(ECO_PNR_DIR)
read_db $eco_dir/6_eco.odb
set block [ord::get_db_block]

# Fill every gap in the rows with the base's fillers
filler_placement $filler_masters
global_connect
check_placement -verbose

# Rename nets that carry a port's name without being on that port, as the base's final stage does
set renamed 0
foreach port [$block getBTerms] {
  set net [$block findNet [$port getName]]
  if {$net ne "NULL" && $net ne [$port getNet]} {
    $net rename "[string map {[ _ ] ""} [$port getName]]_internal"
    incr renamed
  }
}
puts "eco_final: $renamed nets named like a port they are not on renamed"

# Write the database, DEF and netlist before extraction, which drops the router's patches
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog $eco_dir/6_final.v
puts "eco_final: wrote $eco_dir/6_final.odb, .def and .v"

# Extract, and read the parasitics into each corner before the constraints
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/6_final.spef
read_spef -corner slow $eco_dir/6_final.spef
read_spef -corner fast $eco_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Report timing at both corners and the set-choice loop of each lane
file mkdir $eco_dir/reports
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $eco_dir/reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $eco_dir/reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/reports/6_final_drv.rpt
puts [format "eco_final: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, hold TNS %.1f ps from extraction" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
source $script_dir/../scripts/clock_report.tcl
source $script_dir/../scripts/loop_slack.tcl
