# Mealybug-PCU top level: the specification's limits
kind = "block"
kit = "asap7"

# planned 5,000 cells of its own (every unit of the top synthesized to 4,786);
# ceiling at twice that
cells = 10000

[limits]
# 3% static drop per rail, shared as 2% in the top and 1% in each slice
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# beamformer, south edge
[[timing.port]]
name = ["bf_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]

# envelope detector, north edge
[[timing.port]]
name = ["env_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

# capture bus, west to east
[[timing.port]]
name = ["cap_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# register port, on reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads of every port
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# eight slices of two streams at 40 MS/s
[[goal]]
figure = "bench_output_msps"
min = 640

[[goal]]
figure = "bench_latency_cycles"
max = 50

# outline at RTL freeze: 768.48 x 384.24 um, eight slices in two rows of four
[[goal]]
figure = "die_area_um2"
max = 295300
