# Detailed routing

set script_dir [file dirname [info script]]
source $script_dir/settings.tcl
source $script_dir/settings_route.tcl
source $script_dir/load.tcl

read_db $::env(PNR_DIR)/5_grt.odb
set block [ord::get_db_block]

# Repair antennas on the global routes
# The platform's technology LEF has no antenna rules, so this is expected to find nothing.
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer
repair_antennas
check_antennas

# Route on M2 to M7, as set above
set start [clock seconds]
file mkdir $::env(PNR_DIR)/reports
detailed_route -output_drc $::env(PNR_DIR)/reports/6_route_drc.rpt \
  -droute_end_iter $detailed_route_iterations -verbose 1
puts "route: routed after [expr {[clock seconds] - $start}] s"
check_antennas

write_db $::env(PNR_DIR)/6_route.odb
puts "route: wrote $::env(PNR_DIR)/6_route.odb"
