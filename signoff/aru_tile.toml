# ============================================================================
# aru_tile.toml : sign-off configuration of the decision tile
# ============================================================================

include = "signoff/aru_tile.limits.toml"
design  = "designs/aru_tile.json"

[files]
synth = "build/flow/aru_tile/synth/aru_tile.v"
def   = "build/flow/aru_tile/final/aru_tile.def"
gds   = "build/flow/aru_tile/final/aru_tile.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/aru_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/aru_tile_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
