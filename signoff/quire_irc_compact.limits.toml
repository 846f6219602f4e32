kind = "block"
kit = "asap7"
cells = 80000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x28 = 0.6
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram_256x128 = 3.0

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = ["vin_*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["vout_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_*", "vin_*", "vout_*", "apb_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_gpixels_per_s"
min = 2.0

[[goal]]
figure = "bench_frame_gpixels_per_s"
min = 1.91

[[goal]]
figure = "bench_latency_cycles"
max = 6

[[goal]]
figure = "die_area_um2"
max = 26926
