# ==========================================================================
# tag_checker.limits.toml
# Sign-off limits of the top level
# ==========================================================================

kind  = "block"
kit   = "asap7"
cells = 26000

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
name           = "pclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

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
name           = "pclk"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.028]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

[[timing.port]]
name      = ["tr_*"]
modes     = ["func"]
input_ns  = [0.0, 0.610]
output_ns = [0.0, 0.610]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = ["s*_axis_*", "m*_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = ["desc_*", "cpl_*"]
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = ["apb_*"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

# --------------------------------------------------------------------------
# Power and routing
# --------------------------------------------------------------------------

[limits]
ir_drop_pct = 1.7

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# --------------------------------------------------------------------------
# Workload goals
# --------------------------------------------------------------------------

[[goal]]
figure = "bench_aggregate_gbps"
min    = 273.0

[[goal]]
figure = "bench_resident_latency_cycles"
max    = 9
