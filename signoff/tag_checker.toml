# ==========================================================================
# tag_checker.toml
# Sign-off configuration of the top level
# ==========================================================================

include  = ["signoff/tag_checker.limits.toml", "signoff/tag_checker.bumps.toml"]
design   = "designs/tag_checker.json"
patience = 4

[files]
synth = "build/tag_checker/results/asap7/tag_checker/base/1_2_yosys.v"
odb   = "build/tag_checker/results/asap7/tag_checker/base/6_final.odb"
gds   = "build/tag_checker/results/asap7/tag_checker/base/6_final.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tag_checker.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tag_checker_shift.sdc"]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

[[macro]]
name = "stream_checker"
lef  = "build/stream_checker/views/stream_checker.lef"
gds  = "build/stream_checker/results/asap7/stream_checker/base/6_final.gds"
lib  = { slow = "build/stream_checker/views/stream_checker_slow.lib", typical = "build/stream_checker/views/stream_checker_typical.lib", fast = "build/stream_checker/views/stream_checker_fast.lib" }

[[macro]]
name  = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# --------------------------------------------------------------------------
# Clock-domain crossings
# --------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous reset pins, each released through its own reset synchronizer"

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops after floorplan and the chains are stitched on the clock tree"
