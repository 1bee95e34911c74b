# Mealybug-PCU line slice: the specification's limits
kind = "block"
kit = "asap7"

# planned 27,000 cells; ceiling at twice that
cells = 54000

[limits]
# 3% static drop per rail, shared as 1% in the slice and 2% in the top
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram_256x128 = 2.0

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

# two streams of 40 MS/s
[[goal]]
figure = "bench_output_msps"
min = 80

# outline at RTL freeze: 177.12 um square from 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 31400
