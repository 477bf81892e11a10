# ==========================================================================
# stream_checker.limits.toml
# Sign-off limits of the stream checker partition
# ==========================================================================

kind  = "block"
kit   = "asap7"
cells = 48000

[timing]
max_delay_ns = 0.9375

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.9375
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "*"
modes          = ["func"]
period_ns      = 0.9375
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.028]

# --------------------------------------------------------------------------
# Power and routing
# --------------------------------------------------------------------------

[limits]
ir_drop_pct = 0.3

[power.macro_mw]
fakeram7_128x64   = 1.5
fakeregfile_64x64 = 2.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# --------------------------------------------------------------------------
# Workload goals
# --------------------------------------------------------------------------

[[goal]]
figure = "bench_port_gbps"
min    = 34.0
