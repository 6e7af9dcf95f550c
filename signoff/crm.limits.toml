# Applique-CRM sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 96000

[timing]
max_delay_ns = 0.8417

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8417
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["ring_clk"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.200]

[[timing.port]]
name = ["pix_in_*"]
modes = ["func"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = ["code_out_*"]
modes = ["func"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["ring_*"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

[[goal]]
figure = "bench_peak_mpixels_per_s"
min = 1188

# Outline at RTL freeze: 52% utilization over the L of a 1.5:1 box (295.65 x 197.10 um)
[[goal]]
figure = "die_area_um2"
min = 58272
max = 58273
