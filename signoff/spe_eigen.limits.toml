# spe_eigen: the specification's limits for the eigen partition
kind = "block"
kit = "asap7"
cells = 38000

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0172
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 4.0

# outline at RTL freeze: 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 18930
