# ------------------------------------------------------------------
# sre_top.toml        Sign-off configuration of the top level
# ------------------------------------------------------------------

include = ["signoff/sre_top.limits.toml", "signoff/sre_top.power.toml"]
design  = "design.json"

# The router's check of the receive strip, with the rails' 4.2 million
# V1 cuts, ran past 30 minutes at the default of 3
patience = 8

# axi_clk is synchronous with clk at half its rate, rising with every
# second clk edge, and the tree balances both to one insertion delay
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/sre_top/synth/synth.v"
def   = "build/sre_top/layout/final.def"
gds   = "build/sre_top/layout/final.gds"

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
gds  = "build/sre_lane/layout/final.gds"
lib  = { slow = "build/sre_lane/layout/sre_lane_SS.lib", typical = "build/sre_lane/layout/sre_lane_TT.lib", fast = "build/sre_lane/layout/sre_lane_FF.lib" }

[[macro]]
name = "sre_norm"
lef  = "build/sre_norm/layout/sre_norm.lef"
gds  = "build/sre_norm/layout/final.gds"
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

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

# Each reset pin clears its two-stage synchronizer asynchronously
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.u_core_sync.stage"]
modes  = ["func"]
reason = "core reset synchronizer, released on the second clk edge after the pin rises"

[[crossing]]
scheme = "reset"
from   = ["axi_rst_n"]
to     = ["u_reset_sync.u_bus_sync.stage"]
modes  = ["func"]
reason = "bus reset synchronizer, released on the second axi_clk edge after the pin rises"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_lane*.scan_in", "u_norm.scan_in"]
modes  = ["func"]
reason = "scan inputs carry no data in the functional mode, where scan_en = 0 selects every flop's functional input"

# ------------------------------------------------------------------
# Unread inputs
# ------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, and address bits 1 and 0 are ignored"

[[allow]]
what   = "unread_input"
names  = ["s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]",
          "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no writable field reaches above bit 21 (TOP_P), and written bits outside the fields are ignored"
