# Settings from the clock tree on

# Clock tree
set macro_clock_pin clk
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set ungated_clock_net clk_regs
set balance_buffer BUFx4_ASAP7_75t_L
set balance_stage_limit 12
set balance_tolerance 15e-12
set sram_clock_buffer BUFx4_ASAP7_75t_L
set leaf_buffer BUFx4_ASAP7_75t_L
set leaf_reach 40
set port_skew_tolerance 20e-12
set port_reach 60
set port_distance_cost 0.3

# Timing repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set hold_margin 15
set slew_margin 20
set cap_margin 20

# Fanout limit of the flow's repair after the tree, not of sign-off
# The read-region decode of lane 0's table port drove 45 loads through one BUFx5 in run 10
# and came out at 484 ps of slew after extraction, although it met the limit on the estimate.
# A limit of 16 at placement buffered 389 nets and cost 680 ps before timing repair.
set max_fanout 32
set hold_buffer_percent 10

# Repair on the routed layout, from its own extraction
set routed_hold_margin 3
set routed_slew_margin 10
set routed_cap_margin 10

# Global routing
set routing_adjustment 0.25
set congestion_iterations 50

# Detailed routing
set detailed_route_iterations 64

# Filler, one per Vt flavor because each row piece takes the implant of its cells
set filler_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
