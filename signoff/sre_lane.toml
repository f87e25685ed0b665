# ------------------------------------------------------------------
# sre_lane.toml       Sign-off configuration of the merge lane
# ------------------------------------------------------------------

include = "signoff/sre_lane.limits.toml"
design  = "designs/sre_lane.json"

[files]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
model = ["rtl/macro/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

[power]
workload = "test=workload"
