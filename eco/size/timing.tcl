# S6 timing of the ECO logic

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Read the SS libraries of the flow's two flavors
foreach flavor {LVT SLVT} {
  foreach lib [list AO_${flavor}_SS_nldm_211120.lib.gz INVBUF_${flavor}_SS_nldm_220122.lib.gz \
                 OA_${flavor}_SS_nldm_211120.lib.gz SEQ_${flavor}_SS_nldm_220123.lib \
                 SIMPLE_${flavor}_SS_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$lib
  }
}

read_verilog $::env(TIMING_NETLIST)
link_design crm_set_choice_size

# Core clock and derating as in the functional constraints
# The netlist has no wires and an ideal clock, so the figure is an estimate before placement.
create_clock -name clk -period 841.7 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_timing_derate -late 1.05 -cell_delay

# Drive the ports from flops
set data_inputs [lsearch -inline -all -not -exact [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell DFFHQNx1_ASAP7_75t_L -from_pin CLK -pin QN $data_inputs
set_input_delay 0 -clock clk $data_inputs
set_load 1 [all_outputs]

# Report the worst path into stay2_s7
set stay2_loads [get_pins -of_objects [get_nets u_set_choice.stay2_s6] -filter "direction == input"]
report_checks -path_delay max -to $stay2_loads -fields {fanout cap slew} -digits 1

# Give the path with the setup time, which is the period less the uncertainty and the slack
set path [find_timing_paths -path_delay max -to $stay2_loads]
set slack [get_property $path slack]
puts [format "timing: S6 path into stay2_s7 %.1f ps with setup, slack %.1f ps of 816.7 ps" \
  [expr {816.7 - $slack}] $slack]
