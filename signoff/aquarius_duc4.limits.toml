kind = "block"
kit = "asap7"
# four sc-qam channels, about 80,600 cells at the first synthesis
cells = 160000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram7_128x64 = 1.2 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["in_valid", "in_ready", "in_data", "in_tag", "rsp_valid", "rsp_ready", "rsp_data"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

[[timing.port]]
name = ["dac_data", "fb_data"]
modes = ["func"]
input_ns = [0.0, 0.325]
output_ns = [0.0, 0.325]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_dac_samples_per_cycle"
min = 1.0

# outline bound before the derivative's rtl freeze: 312 rows, about 448 um of core at 52% (die near 38,900 um2)
[[goal]]
figure = "die_area_um2"
max = 40000
