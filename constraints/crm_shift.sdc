# crm scan shift mode

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 200 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Test controls
# Hold scan_en high so that every flop loads from its scan input.
set_case_analysis 1 [get_ports scan_en]
# Hold scan_mode high, which bypasses both reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# Hold both resets inactive, as the tester does while shifting. With the synchronizers
# bypassed, ring_rst_n would otherwise reach the ring handshake outputs through gates alone
# and need its 5 ns input budget and their 5 ns output budget in one ring period.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Double the derate on the SRAMs because their Liberty is a typical view only.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Core ports and chains 0 to 6
set core_reference [at_mean_arrival clk]
set core_inputs [get_ports {pix_in_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {code_out_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_reference -max 5000 $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max 5000 $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# Ring ports and chain 7
set ring_reference [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_out_ready scan_in[7]}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data* scan_out[7]}]
set_input_delay {*}$ring_reference -max 5000 $ring_inputs
set_input_delay {*}$ring_reference -min 0 $ring_inputs
set_output_delay {*}$ring_reference -max 5000 $ring_outputs
set_output_delay {*}$ring_reference -min 0 $ring_outputs

# Ring to core crossings
# The functional capture paths stay timed in shift, and the two clocks still come from
# unrelated sources. Bound them as in the functional mode.
set_max_delay 841.7 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_pins {lane*.u_table_port.u_sync_request.stage1*/D}]
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins {lane*.u_table_port.u_sync_request.stage1*/D}]

# The payload is held stable across its crossing.
set ring_payload [get_cells {u_ring_station.in_frame* u_ring_station.payload_staged*}]
set_max_delay 841.7 -ignore_clock_latency -from $ring_payload -to [get_clocks clk]
set_false_path -hold -from $ring_payload -to [get_clocks clk]

# Core to ring crossings
# Bound each lane acknowledge into the station's synchronizer to one core period.
set_max_delay 841.7 -ignore_clock_latency -from [get_clocks clk] -to [get_pins {u_ring_station.u_sync_acknowledge.stage1*/D}]
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_ring_station.u_sync_acknowledge.stage1*/D}]

# The answers are held stable across their crossing.
set lane_answers [get_cells {lane*.u_table_port.answer_*}]
set_max_delay 841.7 -ignore_clock_latency -from $lane_answers -to [get_clocks ring_clk]
set_false_path -hold -from $lane_answers -to [get_clocks ring_clk]
