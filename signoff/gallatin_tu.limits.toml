kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[power]
macro_mw.fakeram_256x128 = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0

[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["tick_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["theo_*"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["reprice_*"]
modes = ["func"]
input_ns = [0.0, 0.485]
output_ns = [0.0, 0.485]

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hresp", "hrdata"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_sweep_cycles"
max = 256

[[goal]]
figure = "bench_sweep_series"
min = 512

[[goal]]
figure = "bench_sweep_results"
min = 256

[[goal]]
figure = "bench_tick_latency_cycles"
max = 16

# frozen outline: 281.664 x 188.460 um die at 48% utilization
[[goal]]
figure = "die_area_um2"
min = 53082.0
max = 53083.0
