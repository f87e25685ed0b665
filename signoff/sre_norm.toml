# ------------------------------------------------------------------
# sre_norm.toml       Sign-off configuration of normalization
# ------------------------------------------------------------------

include = "signoff/sre_norm.limits.toml"
design  = "designs/sre_norm.json"

[files]

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

[power]
workload = "test=workload"

# ------------------------------------------------------------------
# Latency
# ------------------------------------------------------------------

# Every run measures the same latency, whatever its arrival order or backpressure
[[goal]]
figure = "norm_latency_spread_cycles"
value  = "bench_max_norm_latency_cycles - bench_min_norm_latency_cycles"
max    = 0
