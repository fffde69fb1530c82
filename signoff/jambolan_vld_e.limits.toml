kind = "block"
kit = "ihp-sg13g2"
cells = 65000

[timing]
max_slew_ns = 1.5
max_delay_ns = 8.474

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.474

[[timing.clock]]
name = ["clk_stream"]
modes = ["func"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.04, 0.25]

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["coef_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["hdr_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["in_*"]
load_ff = 50

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "bench_cycles_per_macroblock"
max = 479.9

# revision E, 2,048 program bundles: 1,642.56 x 2,135.70 um, north-east keep-out, 53% utilization
[[goal]]
figure = "die_area_um2"
min = 3507950
max = 3508100
