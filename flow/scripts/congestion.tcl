# Congestion map of the global route
# Runs under openroad -gui on an offscreen display, because the congestion heat map is
# filled only when the GUI is loaded. The stage's database is routed again with its settings.

set script_dir [file dirname [info script]]
source $script_dir/settings.tcl
source $script_dir/settings_route.tcl
source $script_dir/load.tcl

read_db $::env(PNR_DIR)/5_grt.odb
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer
set_global_routing_layer_adjustment $signal_min_layer-$signal_max_layer $routing_adjustment
global_route -congestion_iterations $congestion_iterations -verbose
gui::dump_heatmap Routing $::env(PNR_DIR)/reports/5_grt_congestion.csv
puts "congestion: wrote $::env(PNR_DIR)/reports/5_grt_congestion.csv"
