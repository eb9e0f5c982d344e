# Korhogo-MCA, one flat level: the specification's limits and goals
kind = "block"
kit = "asap7"
cells = 160000                     # twice the planned 80,000 standard cells

[limits]
ir_drop_pct = 3                    # static drop on each rail, with 2 mW per SRAM

[power.macro_mw]
fakeregfile_128x64 = 2.0
fakeram7_256x32 = 2.0

[routing]
top_layer = "M7"                   # signals on M1 to M7

# Clocks: core 1.25 GHz, APB 200 MHz, scan shift 100 MHz on both
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Port budgets by interface
[[timing.port]]
name = ["ack_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["grant_*"]
modes = ["func"]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Scan shift: every port against the 10 ns shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_acks_per_bank_cycle"
min = 0.75

[[goal]]
figure = "bench_requests_per_cycle"
min = 1.0

[[goal]]
figure = "bench_last_ack_latency_cycles"
max = 8

# Outline fixed at RTL freeze: 56% utilization at 1.5:1, die 269.136 x 181.440 um
[[goal]]
figure = "die_area_um2"
max = 48833
