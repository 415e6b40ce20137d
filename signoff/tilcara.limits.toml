# Tilcara-QIV limits, from the block specification

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram_256x128 = 5.0

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Header stream
[[timing.port]]
name = ["header_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Verdict
[[timing.port]]
name = ["verdict_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Meter pass-through
[[timing.port]]
name = ["meter_in*", "meter_out*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Register port
[[timing.port]]
name = ["reg_req", "reg_ack", "reg_write*", "reg_addr*", "reg_read*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Scan data
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Clocks, resets and test controls
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Throughput: cycles per Initial times engines, from the workload run
[[goal]]
figure = "engine_cycles_per_initial"
value = "bench_engines * bench_cycles_per_initial"
max = 672

[[goal]]
figure = "bench_engines"
min = 3
max = 5

# Outline at RTL freeze: 332.64 x 167.40 um, from 53% starting utilization at 2:1
[[goal]]
figure = "die_area_um2"
min = 55570
max = 55800
