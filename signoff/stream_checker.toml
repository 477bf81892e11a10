# ==========================================================================
# stream_checker.toml
# Sign-off configuration of the checker partition
# ==========================================================================

include = "signoff/stream_checker.limits.toml"
design  = "designs/stream_checker.json"

[files]
# The synthesized netlist with the flops of the word store named by entry, as
# in the final database (flow/common/register_names.py): synthesis names them
# by memory row, and the rtl and equiv checks pair registers by name.
synth = "build/stream_checker/synth_named.v"
odb   = "build/stream_checker/results/asap7/stream_checker/base/6_final.odb"
gds   = "build/stream_checker/results/asap7/stream_checker/base/6_final.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/stream_checker.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/stream_checker_shift.sdc"]

# --------------------------------------------------------------------------
# Port budgets of the partition, derived from the top's
# --------------------------------------------------------------------------

[[timing.port]]
name      = ["s_axis_*", "m_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.460]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = ["port_id*"]
modes     = ["func"]
input_ns  = [0.0, 0.100]
output_ns = [0.0, 0.100]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = ["scan_en", "test_mode"]
modes     = ["func"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

# The inputs from the band: the top delivers them at least 25 ps after the
# mean arrival (constraints/stream_checker.sdc)
[[timing.port]]
name      = ["rst_n", "scan_in*", "desc_valid", "desc_addr*", "desc_tag*", "desc_len*", "desc_ctx*", "desc_id*",
             "cpl_credit", "treq_credit", "trsp_*", "cfg_*"]
modes     = ["func"]
input_ns  = [0.025, 0.7375]
output_ns = [0.0, 0.7375]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = ["rst_n", "scan_in*", "desc_valid", "desc_addr*", "desc_tag*", "desc_len*", "desc_ctx*", "desc_id*",
             "cpl_credit", "treq_credit", "trsp_*", "cfg_*"]
modes     = ["shift"]
input_ns  = [0.025, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.7375]
output_ns = [0.0, 0.7375]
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
# Macros
# --------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops after floorplan and the chains are stitched on the clock tree"

# --------------------------------------------------------------------------
# Allowed structures
# --------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["cpl_data[46]", "cpl_data[47]"]
reason = "completion bits 47:46 are defined as 0 (interface, section 6) and are registered as constants"
