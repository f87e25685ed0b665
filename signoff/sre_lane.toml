# ------------------------------------------------------------------
# sre_lane.toml       Sign-off configuration of the merge lane
# ------------------------------------------------------------------

include = "signoff/sre_lane.limits.toml"
design  = "designs/sre_lane.json"

# The constraint audit at SS runs on one thread over every register pin;
# beside other runs it had not ended in the default 60 minutes
patience = 6

[files]
synth = "build/sre_lane/synth/synth.v"
def   = "build/sre_lane/layout/final.def"
gds   = "build/sre_lane/layout/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sre_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sre_lane_shift.sdc"]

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
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { slow = "build/kit/fakeregfile_64x64_noenergy.lib", typical = "build/kit/fakeregfile_64x64_noenergy.lib", fast = "build/kit/fakeregfile_64x64_noenergy.lib" }
model = ["rtl/macro/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

[power]
workload = "test=workload"
