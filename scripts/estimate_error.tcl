# Endpoint slacks for comparing the router's estimate with extraction

set script_dir flow/scripts
source $script_dir/settings.tcl
source $script_dir/settings_route.tcl
source $script_dir/load.tcl
source $script_dir/corners.tcl

read_db $::env(ERROR_ODB)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer

# Read parasitics from the SPEF, or estimate them from the global route
if {[info exists ::env(ERROR_SPEF)]} {
  read_spef -corner slow $::env(ERROR_SPEF)
  read_spef -corner fast $::env(ERROR_SPEF)
  set source extraction
} else {
  set_global_routing_layer_adjustment $signal_min_layer-$signal_max_layer $routing_adjustment
  global_route -congestion_iterations $congestion_iterations
  estimate_parasitics -global_routing
  set source estimate
}
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
set_propagated_clock [all_clocks]

# Write the worst endpoints of each check and corner
set file [open $::env(ERROR_CSV) w]
puts $file "source,check,corner,endpoint,slack_ps"
foreach {check corner} {max slow min slow min fast} {
  foreach end [find_timing_paths -path_delay $check -corner $corner -group_path_count 2000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    puts $file [format "%s,%s,%s,%s,%.2f" $source $check $corner [get_full_name [[$end path] pin]] [expr {[$end slack] * 1e12}]]
  }
}
close $file
puts "estimate_error: wrote $::env(ERROR_CSV) from the $source"
