kind = "block"
kit = "asap7"
cells = 10000

[timing]
max_delay_ns = 0.8888

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["tp*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

[[goal]]
figure = "bench_cycles_per_posted_write"
max = 36.0

[[goal]]
figure = "bench_grant_to_first_word_cycles"
max = 8.0

# frozen outline: 581.904 x 232.740 um
[[goal]]
figure = "die_area_um2"
max = 135433.0
