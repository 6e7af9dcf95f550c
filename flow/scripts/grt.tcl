# Global routing and repair

set script_dir [file dirname [info script]]
source $script_dir/settings.tcl
source $script_dir/settings_route.tcl
source $script_dir/load.tcl
source $script_dir/corners.tcl

read_db $::env(PNR_DIR)/5_cts.odb
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
set_propagated_clock [all_clocks]
set_max_fanout $max_fanout [current_design]
source $platform_dir/setRC.tcl

# Route on M2 to M7, clocks from M4
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer
set_global_routing_layer_adjustment $signal_min_layer-$signal_max_layer $routing_adjustment
file mkdir $::env(PNR_DIR)/reports
set start [clock seconds]
pin_access
if {[catch {global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $::env(PNR_DIR)/reports/5_grt_congestion.rpt} message]} {
  puts "grt: ERROR global routing failed: $message"
  write_db $::env(PNR_DIR)/5_grt_failed.odb
  exit 1
}
puts "grt: routed after [expr {[clock seconds] - $start}] s"

# Repair slew and capacitance on the routed estimate, with margins
# Case analysis is lifted meanwhile, as in placement, so that scan_en's net is buffered too.
# Without margins, 730 scan enable pins came out over the slew limit after extraction (up to
# 455 ps against 320 ps).
estimate_parasitics -global_routing
set held {}
foreach port [all_inputs] {
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$value eq "0" || $value eq "1"} {
    lappend held $port $value
    unset_case_analysis $port
  }
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
foreach {port value} $held {
  set_case_analysis $value $port
}
detailed_placement

# Route again after each repair
# The incremental router stopped with GRT-0116 after the repair of one run, so every
# reroute here is a full one, which takes under a minute.
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $::env(PNR_DIR)/reports/5_grt_congestion_repair.rpt

# Repair setup and hold on the routed estimate
estimate_parasitics -global_routing
puts [format "grt: WNS %.1f ps, hold WNS %.1f ps before repair" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
repair_timing -setup -skip_pin_swap -skip_buffer_removal -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -congestion_iterations $congestion_iterations -verbose \
  -congestion_report_file $::env(PNR_DIR)/reports/5_grt_congestion_final.rpt
check_placement -verbose

# Report timing at both corners
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $::env(PNR_DIR)/reports/5_grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $::env(PNR_DIR)/reports/5_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(PNR_DIR)/reports/5_grt_drv.rpt
puts [format "grt: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, hold TNS %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]

write_db $::env(PNR_DIR)/5_grt.odb
write_guides $::env(PNR_DIR)/5_grt.guide
puts "grt: wrote $::env(PNR_DIR)/5_grt.odb"
