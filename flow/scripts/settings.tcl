# Physical design settings

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set site_name asap7sc7p5t
set vt_suffixes {L R SL}

# Floorplan
set target_utilization 0.52
set aspect_ratio 1.5
set notch_width_fraction 0.35
set notch_height_fraction 0.40
set num_sets 6
set set_counts_checked {6 7 8}
set core_margin 1.08

# Macros
set lane_count 3
set lane_pattern {lane\\?\[([0-9]+)\\?\]}
set north_macro_patterns {*line_buffer*}
set south_macro_patterns {*level_table* *code_table*}
set short_macro_patterns {*dither* *pattern*}
set macro_halo 2.0
set notch_strip_width 12.0
set channel_min_width 20.0

# Regions
set region_unit_patterns {*candidate* *set_choice*}
set region_density_limit 0.55

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_length 0.288
set pin_corner_margin 2.0

# Power grid
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Routing
set signal_min_layer M2
set signal_max_layer M7
set clock_min_layer M4
set clock_wire_layer M5

# Placement
set place_density 0.60
set port_buffer BUFx2_ASAP7_75t_L

# Scan
set core_clock clk
set ring_clock ring_clk
set asynchronous_inputs {rst_n ring_rst_n}
set scan_chain_count 8
set flop_name_pattern {^(ASYNC_)?DFF}
set scan_flop_pattern {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$}
set scan_twin_format {SDFHx%s_%s}
set scan_stripe_height 5.4
