# ------------------------------------------------------------------
# sre_norm.toml       Sign-off configuration of normalization
# ------------------------------------------------------------------

include = "signoff/sre_norm.limits.toml"
design  = "designs/sre_norm.json"

[files]
synth = "build/sre_norm/synth/synth.v"
def   = "build/sre_norm/layout/place.def"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sre_norm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sre_norm_shift.sdc"]

# ------------------------------------------------------------------
# Partition ports
# ------------------------------------------------------------------

# Every partition pin meets a top register: 300 ps on the top's side, 418.7 ps here
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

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
