# ------------------------------------------------------------------
# sre_top.toml        Sign-off configuration of the top level
# ------------------------------------------------------------------

include = ["signoff/sre_top.limits.toml", "signoff/sre_top.power.toml"]
design  = "design.json"

[files]
synth = "build/sre_top/synth/synth.v"
def   = "build/sre_top/layout/place.def"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sre_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sre_top_shift.sdc"]

# ------------------------------------------------------------------
# Other ports
# ------------------------------------------------------------------

# Scan ports at the chip's test budget, after the locked interface entries
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# ------------------------------------------------------------------
# Hardened partitions and banks
# ------------------------------------------------------------------

[[macro]]
name = "sre_lane"
lef  = "build/sre_lane/layout/sre_lane.lef"
lib  = { slow = "build/sre_lane/layout/sre_lane_SS.lib", typical = "build/sre_lane/layout/sre_lane_TT.lib", fast = "build/sre_lane/layout/sre_lane_FF.lib" }

[[macro]]
name = "sre_norm"
lef  = "build/sre_norm/layout/sre_norm.lef"
lib  = { slow = "build/sre_norm/layout/sre_norm_SS.lib", typical = "build/sre_norm/layout/sre_norm_TT.lib", fast = "build/sre_norm/layout/sre_norm_FF.lib" }

[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { slow = "build/kit/fakeregfile_64x64_noenergy.lib", typical = "build/kit/fakeregfile_64x64_noenergy.lib", fast = "build/kit/fakeregfile_64x64_noenergy.lib" }
model = ["rtl/macro/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own chains are stitched by location after placement"

[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
