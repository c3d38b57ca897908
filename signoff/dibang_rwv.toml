# =============================================================================
# dibang_rwv.toml  -  sign-off configuration of the flat level
# =============================================================================

include = "signoff/dibang_rwv.limits.toml"
design  = "design.json"

# -----------------------------------------------------------------------------
# Built files
# -----------------------------------------------------------------------------
[files]
synth = "build/flow/signoff/results/1_2_yosys.v"
def   = "build/flow/signoff/results/6_final.def"
gds   = "build/flow/signoff/results/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# -----------------------------------------------------------------------------
# Scan, added in the layout flow
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by location in the layout flow"
