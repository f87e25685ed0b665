# ------------------------------------------------------------------
# sre_top.limits.toml      Top-level limits from the specification
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 50000            # twice the planned 25,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0        # top grid share of the 3% per-rail limit; partitions hold 1.0%

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name           = "axi_clk"
modes          = ["func"]
period_ns      = 1.4814
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name           = "axi_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.022]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

[[timing.port]]
name      = "rx*"
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name      = "eg_*"
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name      = "s_axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]

# ------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------

[[goal]]
figure = "bench_merge_width"
min    = 4
max    = 16

# One 16-peer request every 1024 / MERGE_W cycles (64 at 16, 256 at 4)
[[goal]]
figure = "request_interval_times_width"
value  = "bench_request_interval_cycles * bench_merge_width"
max    = 1024
