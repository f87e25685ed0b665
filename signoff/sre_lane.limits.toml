# ------------------------------------------------------------------
# sre_lane.limits.toml     Merge-lane limits from the specification
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 96000            # twice the planned 48,000 cells of one lane

[limits]
ir_drop_pct = 1.0        # partition share of the 3% per-rail limit; the top grid holds 2.0%

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_64x64 = 2.0 }

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.022]
