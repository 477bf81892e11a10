# ==========================================================================
# stream_checker.toml
# Sign-off configuration of the checker partition
# ==========================================================================

include = "signoff/stream_checker.limits.toml"
design  = "designs/stream_checker.json"

[files]
synth = "build/stream_checker/results/asap7/stream_checker/base/1_2_yosys.v"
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
reason = "scan flops replace the plain flops after floorplan and the chains are stitched at placement"
