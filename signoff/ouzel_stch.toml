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

# ----------------------------------------------------------------------------
# Port budgets the specification leaves to the implementation
# ----------------------------------------------------------------------------
# Scan ports in functional mode carry a quiet chain end, and shift mode runs
# at 100 MHz, so the functional budgets of the adjacent router bound both.

[[timing.port]]
name      = ["clk", "apb_clk", "rst_n", "apb_rst_n"]
modes     = ["func", "shift"]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.356]
output_ns = [0.0, 0.356]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 0.356]
output_ns = [0.0, 0.356]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0
