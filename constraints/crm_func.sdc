# crm functional mode

# Core clock
create_clock -name clk -period 841.7 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 200 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Test controls
# Hold scan_en low so that every flop captures its functional input. The scan flops
# keep an unconditional check on SI, so the shift paths are still timed for hold.
set_case_analysis 0 [get_ports scan_en]
# Hold scan_mode low so that both reset synchronizers are in the path.
set_case_analysis 0 [get_ports scan_mode]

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

# Pixel input
set core_reference [at_mean_arrival clk]
set pixel_inputs [get_ports pix_in_*]
set_input_delay {*}$core_reference -max 330 $pixel_inputs
set_input_delay {*}$core_reference -min 0 $pixel_inputs

# Code output
set code_outputs [get_ports code_out_*]
set_output_delay {*}$core_reference -max 380 $code_outputs
set_output_delay {*}$core_reference -min 0 $code_outputs

# Register ring
set ring_reference [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_reference -max 5000 $ring_inputs
set_input_delay {*}$ring_reference -min 0 $ring_inputs
set_output_delay {*}$ring_reference -max 5000 $ring_outputs
set_output_delay {*}$ring_reference -min 0 $ring_outputs

# Scan ports
# Give scan_in the pixel inputs' budget. It carries no data while scan_en is low, but the scan
# inputs of the first flops in each chain stay constrained and the flow repairs their hold.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_reference -max 330 $core_scan_inputs
set_input_delay {*}$core_reference -min 0 $core_scan_inputs
set_input_delay {*}$ring_reference -max 330 [get_ports scan_in[7]]
set_input_delay {*}$ring_reference -min 0 [get_ports scan_in[7]]
set_output_delay {*}$core_reference 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$ring_reference 0 [get_ports scan_out[7]]

# Asynchronous resets
# Bound each reset pin to one core period on its way into the reset synchronizers and the
# station's core reset monitor, and drop its hold check. The zero input delays only give
# the pins a clock, so that check_setup does not list the first stages as unconstrained.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay 841.7 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring to core crossings
# Bound each lane request to one core period so that its synchronizer sees at most one
# uncertain edge. Hold is meaningless between unrelated clocks.
set_max_delay 841.7 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_pins {lane*.u_table_port.u_sync_request.stage1*/D}]
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins {lane*.u_table_port.u_sync_request.stage1*/D}]

# The station holds the payload from before a request rises until its acknowledge is seen,
# and the table port loads it only after two synchronizer stages. Bound it to the same period.
set ring_payload [get_cells {u_ring_station.in_frame* u_ring_station.payload_staged*}]
set_max_delay 841.7 -ignore_clock_latency -from $ring_payload -to [get_clocks clk]
set_false_path -hold -from $ring_payload -to [get_clocks clk]

# Core to ring crossings
# Bound each lane acknowledge into the station's synchronizer to one core period.
set_max_delay 841.7 -ignore_clock_latency -from [get_clocks clk] -to [get_pins {u_ring_station.u_sync_acknowledge.stage1*/D}]
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_ring_station.u_sync_acknowledge.stage1*/D}]

# A table port loads its answer at the clk edge that raises the acknowledge and holds it until
# the next request. The station reads the answer only after its two-flop acknowledge synchronizer
# shows the acknowledge, and this bound equals the acknowledge's, so the answer has settled.
set lane_answers [get_cells {lane*.u_table_port.answer_*}]
set_max_delay 841.7 -ignore_clock_latency -from $lane_answers -to [get_clocks ring_clk]
set_false_path -hold -from $lane_answers -to [get_clocks ring_clk]
