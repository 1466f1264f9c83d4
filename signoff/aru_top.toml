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

# The tile is hardened once and placed eight times. Its routed views are
# written by the tile's flow, one corner a session.
[[macro]]
name   = "aru_tile"
lef    = "build/flow/aru_tile/final/aru_tile.lef"
gds    = "build/flow/aru_tile/final/aru_tile.gds"
lib    = { slow = "build/flow/aru_tile/final/aru_tile_WC.lib", typical = "build/flow/aru_tile/final/aru_tile_TC.lib", fast = "build/flow/aru_tile/final/aru_tile_BC.lib" }
report = "build/signoff/aru_tile/report.json"

# ----------------------------------------------------------------------------
# Port budgets of the project's own
# ----------------------------------------------------------------------------
# Resets are timed as inputs of their own domain. Scan and the TAP take
# budgets that the integration notes give to chip integration.
[[timing.port]]
name     = "core_rst_n"
modes    = ["func"]
input_ns = [0.0, 0.375]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = "fab_rst_n"
modes    = ["func"]
input_ns = [0.0, 1.25]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = "scan_*"
modes    = ["func"]
input_ns = [0.0, 0.0833]
output_ns = [0.0, 0.0833]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 5.0

[[timing.port]]
name     = "tap_*"
modes    = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 5.0]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 5.0

[[timing.port]]
name     = "*"
modes    = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 2.5]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 5.0

[[timing.port]]
name     = "*_clk"
modes    = ["func"]
driver   = "BUFx4_ASAP7_75t_R"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
