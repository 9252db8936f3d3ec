# spe_top: the specification's limits for the top level
kind = "block"
kit = "asap7"
cells = 22000

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0172
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.069
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# ingress neighbor is adjacent
[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

# weight calculator is across the die
[[timing.port]]
name = "egr_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

# sustained cycles per output vector of one lane, all four lanes offered back to back
[[goal]]
figure = "bench_vector_interval_cycles"
max = 256

# last ingress beat to last egress beat, no contention
[[goal]]
figure = "bench_latency_cycles"
max = 144

# one eigen decomposition, covariance load to last eigenvector beat
[[goal]]
figure = "bench_decomposition_cycles"
max = 65536

# outline at RTL freeze: 1.6:1 around the partitions, 10 um channels
[[goal]]
figure = "die_area_um2"
max = 178281
