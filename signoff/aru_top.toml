# ============================================================================
# aru_top.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/aru_top.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/aru_top/synth/aru_top.v"
def   = "build/flow/aru_top/final/aru_top.def"
gds   = "build/flow/aru_top/final/aru_top.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/aru_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/aru_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's model ORs each write into the old word, so the project's own
# model stands in simulation.
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
