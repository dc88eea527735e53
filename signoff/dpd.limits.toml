kind = "block"
kit = "asap7"
cells = 100000                      # twice the planned 50,000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 4.0
macro_mw.fakeregfile_64x64 = 4.0
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_128x64 = 2.0

# FUNCTIONAL CLOCKS

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 0.83334
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 1.66667
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = "clk_qtr"
modes = ["func"]
period_ns = 3.33334
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# SCAN SHIFT

[[timing.clock]]
name = "clk_smp"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# PORT BUDGETS

[[timing.port]]
name = ["tx_a_data*", "tx_b_data*", "tx_valid"]
modes = ["func"]
input_ns = [0.0, 0.330]
against = "mean"

[[timing.port]]
name = ["fb_a_data*", "fb_b_data*"]
modes = ["func"]
input_ns = [0.0, 0.540]
against = "mean"

[[timing.port]]
name = ["dac_a_data*", "dac_b_data*"]
modes = ["func"]
output_ns = [0.0, 0.540]
against = "mean"

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*"]
modes = ["func"]
input_ns = [0.0, 5.0]
against = "mean"

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["func"]
output_ns = [0.0, 5.0]
against = "mean"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# BENCH FIGURES

[[goal]]
figure = "bench_latency_a_cycles"
max = 12

[[goal]]
figure = "bench_latency_b_cycles"
max = 12

[[goal]]
figure = "latency_difference_cycles"
value = "bench_latency_a_cycles - bench_latency_b_cycles"
min = 0
max = 0

# TAPS = 1: 20 entries of 512 products, one product a cycle in each branch
[[goal]]
figure = "bench_window_cycles"
max = 10240

# OUTLINE
# The 1.2:1 outline at 54% starting utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 32400
