# ------------------------------------------------------------------
# sre_top.toml        Sign-off configuration of the top level
# ------------------------------------------------------------------

include = "signoff/sre_top.limits.toml"
design  = "design.json"

[files]

[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
