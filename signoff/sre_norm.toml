# ------------------------------------------------------------------
# sre_norm.toml       Sign-off configuration of normalization
# ------------------------------------------------------------------

include = "signoff/sre_norm.limits.toml"
design  = "designs/sre_norm.json"

# The constraint audit at SS runs on one thread over every register pin;
# beside other runs it had not ended in the default 60 minutes
patience = 6

[files]
synth = "build/sre_norm/synth/synth.v"
def   = "build/sre_norm/layout/final.def"
gds   = "build/sre_norm/layout/final.gds"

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

# ------------------------------------------------------------------
# Unread inputs
# ------------------------------------------------------------------

# Each lane's statistics record carries its tag and peer fields in bits
# 64 to 75; normalization takes the records in arrival order and reads
# only their maximum and sum (bits 0 to 63), as the interface gives it.
[[allow]]
what   = "unread_input"
names  = [
    "st_data[64]", "st_data[65]", "st_data[66]", "st_data[67]", "st_data[68]", "st_data[69]",
    "st_data[70]", "st_data[71]", "st_data[72]", "st_data[73]", "st_data[74]", "st_data[75]",
    "st_data[140]", "st_data[141]", "st_data[142]", "st_data[143]", "st_data[144]", "st_data[145]",
    "st_data[146]", "st_data[147]", "st_data[148]", "st_data[149]", "st_data[150]", "st_data[151]",
    "st_data[216]", "st_data[217]", "st_data[218]", "st_data[219]", "st_data[220]", "st_data[221]",
    "st_data[222]", "st_data[223]", "st_data[224]", "st_data[225]", "st_data[226]", "st_data[227]",
    "st_data[292]", "st_data[293]", "st_data[294]", "st_data[295]", "st_data[296]", "st_data[297]",
    "st_data[298]", "st_data[299]", "st_data[300]", "st_data[301]", "st_data[302]", "st_data[303]"
]
reason = "the tag and peer fields of each statistics record are not needed, since records are taken in arrival order"
