# ============================================================================
# ouzel_stch.toml   Sign-off configuration of the stitcher macro
# ============================================================================

include  = "signoff/ouzel_stch.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/ouzel_stch/synth.v"
odb   = "build/ouzel_stch/final.odb"
gds   = "build/ouzel_stch/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after synthesis"
