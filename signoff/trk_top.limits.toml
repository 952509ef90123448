# Limits of the top level, from the specification.
kind = "block"
kit = "ihp-sg13g2"
cells = 40000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["clk"]
modes = ["capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.299
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 14.598
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["smp_clk"]
modes = ["func"]
period_ns = 24.437
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 6.6]
output_ns = [0.0, 6.6]

[[timing.port]]
name = ["meas_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["epoch_in"]
modes = ["func"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = ["fwd_*"]
modes = ["func"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_max_chunk_cycles"
max = 857

[[goal]]
figure = "die_area_um2"
max = 4871164
