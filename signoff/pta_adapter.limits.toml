kind = "block"
kit = "asap7"
cells = 23000

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 1.5

# frozen outline: 115.896 x 120.420 um
[[goal]]
figure = "die_area_um2"
max = 13957.0

[[goal]]
figure = "bench_cycles_per_posted_write"
max = 36.0

[[goal]]
figure = "bench_grant_to_first_word_cycles"
max = 8.0
