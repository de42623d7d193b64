# repeater_pcs: limits from the specification
kind = "block"
kit = "asap7"
cells = 124000                  # twice the planned 62,000 placed cells

[limits]
ir_drop_pct = 3                 # static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 2.5   # each SRAM, for the drop analysis

[timing]
max_delay_ns = 1.0              # crossings and asynchronous inputs: one core period

# Clocks: setup uncertainty 3% of the period, hold 10 ps
[[timing.clock]]
name = "core_clk"
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]
modes = ["func"]

[[timing.clock]]
name = "rxa_clk"
period_ns = 2.844
uncertainty_ns = [0.010, 0.0853]
modes = ["func"]

[[timing.clock]]
name = "rxb_clk"
period_ns = 2.844
uncertainty_ns = [0.010, 0.0853]
modes = ["func"]

[[timing.clock]]
name = "tx_clk"
period_ns = 2.844
uncertainty_ns = [0.010, 0.0853]
modes = ["func"]

[[timing.clock]]
name = "scan_clk"
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]
modes = ["shift"]

# Port A: PMA adjacent, 40% of the PMA clock period
[[timing.port]]
name = "rxa_data*"
input_ns = [0.100, 1.140]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
modes = ["func"]

[[timing.port]]
name = "txa_data*"
output_ns = [0.0, 1.140]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
modes = ["func"]

# Port B: PMA across a channel, 50% of the PMA clock period
[[timing.port]]
name = "rxb_data*"
input_ns = [0.100, 1.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 15
modes = ["func"]

[[timing.port]]
name = "txb_data*"
output_ns = [0.0, 1.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 15
modes = ["func"]

# Reset and status on core_clk, south edge
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
modes = ["func"]

[[timing.port]]
name = "status_*"
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
modes = ["func"]

# Scan shift
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 3.000]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
modes = ["shift"]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 3.000]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
modes = ["shift"]

# Latency without replay, and line-rate throughput, from the sustained workload
[[goal]]
figure = "bench_latency_ns"
max = 560

[[goal]]
figure = "bench_throughput_pct"
min = 100

# Outline at RTL freeze: 321.84 x 163.08 um die, 2:1 core at 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 52486

# Thermal budget of the sealed module: power of the sign-off workload at the
# typical corner, with 2.5 mW for each SRAM
[[goal]]
figure = "power_mw"
max = 90
