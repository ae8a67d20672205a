# SSU sign-off limits, from the specification
kind = "block"
kit = "asap7"

# planned size, about 50,000 placed cells, with room for synthesis settings
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power added to each instance for the drop analysis
[power.macro_mw]
fakeram_256x128 = 3.0
fakeram7_128x64 = 1.2
fakeram7_256x32 = 0.8

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# scan shift, every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# ingest, memory fabric (far)
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# substring output, filter engine (adjacent)
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# queries, results and descriptors
[[timing.port]]
name = ["qry_*", "res_*", "dsc_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# pass-through on fab_clk
[[timing.port]]
name = "pt_in*"
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = "pt_out*"
modes = ["func"]
output_ns = [0.0, 0.500]

# APB on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan ports, against each chain's clock
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# every other port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads, every port and mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# sustained throughput, one beat each way and one query per cycle
[[goal]]
figure = "bench_ingest_beats_per_kcycle"
min = 950

[[goal]]
figure = "bench_output_beats_per_kcycle"
min = 950

[[goal]]
figure = "bench_queries_per_kcycle"
min = 950

# latency without contention
[[goal]]
figure = "bench_substring_latency_cycles"
max = 13

[[goal]]
figure = "bench_position_latency_cycles"
max = 7

# outline at RTL freeze: 2:1, 48% starting utilization of the synthesised cells
# (flops at scan size) over the core less the macros, plus the core margin
[[goal]]
figure = "die_area_um2"
max = 39000
