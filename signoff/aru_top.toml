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
# Power
# ----------------------------------------------------------------------------
# The full-load run of the testbench gives the activity. Its window leaves
# out the reset and the table writes ahead of the traffic. Each rail is fed
# at its own M9 straps under each of its bumps (50 um grid, VDD and VSS
# alternating, 20 um pads), at three points along the pad on each strap.
# The points are written by flow/aru_top/bump_sources.py from the final DEF.
[power]
workload = "test=workload"
from_ns  = "playback_start_ns"
to_ns    = "playback_end_ns"
sources.VDD = [
  ["M9", 32.080, 33.050], ["M9", 32.080, 41.050], ["M9", 32.080, 49.050],
  ["M9", 38.080, 33.050], ["M9", 38.080, 41.050], ["M9", 38.080, 49.050],
  ["M9", 44.080, 33.050], ["M9", 44.080, 41.050], ["M9", 44.080, 49.050],
  ["M9", 32.080, 133.050], ["M9", 32.080, 141.050], ["M9", 32.080, 149.050],
  ["M9", 38.080, 133.050], ["M9", 38.080, 141.050], ["M9", 38.080, 149.050],
  ["M9", 44.080, 133.050], ["M9", 44.080, 141.050], ["M9", 44.080, 149.050],
  ["M9", 32.080, 233.050], ["M9", 32.080, 241.050], ["M9", 32.080, 249.050],
  ["M9", 38.080, 233.050], ["M9", 38.080, 241.050], ["M9", 38.080, 249.050],
  ["M9", 44.080, 233.050], ["M9", 44.080, 241.050], ["M9", 44.080, 249.050],
  ["M9", 80.080, 83.050], ["M9", 80.080, 91.050], ["M9", 80.080, 99.050],
  ["M9", 86.080, 83.050], ["M9", 86.080, 91.050], ["M9", 86.080, 99.050],
  ["M9", 92.080, 83.050], ["M9", 92.080, 91.050], ["M9", 92.080, 99.050],
  ["M9", 80.080, 183.050], ["M9", 80.080, 191.050], ["M9", 80.080, 199.050],
  ["M9", 86.080, 183.050], ["M9", 86.080, 191.050], ["M9", 86.080, 199.050],
  ["M9", 92.080, 183.050], ["M9", 92.080, 191.050], ["M9", 92.080, 199.050],
  ["M9", 80.080, 283.050], ["M9", 80.080, 291.050], ["M9", 80.080, 299.050],
  ["M9", 86.080, 283.050], ["M9", 86.080, 291.050], ["M9", 86.080, 299.050],
  ["M9", 92.080, 283.050], ["M9", 92.080, 291.050], ["M9", 92.080, 299.050],
  ["M9", 134.080, 33.050], ["M9", 134.080, 41.050], ["M9", 134.080, 49.050],
  ["M9", 140.080, 33.050], ["M9", 140.080, 41.050], ["M9", 140.080, 49.050],
  ["M9", 146.080, 33.050], ["M9", 146.080, 41.050], ["M9", 146.080, 49.050],
  ["M9", 134.080, 133.050], ["M9", 134.080, 141.050], ["M9", 134.080, 149.050],
  ["M9", 140.080, 133.050], ["M9", 140.080, 141.050], ["M9", 140.080, 149.050],
  ["M9", 146.080, 133.050], ["M9", 146.080, 141.050], ["M9", 146.080, 149.050],
  ["M9", 134.080, 233.050], ["M9", 134.080, 241.050], ["M9", 134.080, 249.050],
  ["M9", 140.080, 233.050], ["M9", 140.080, 241.050], ["M9", 140.080, 249.050],
  ["M9", 146.080, 233.050], ["M9", 146.080, 241.050], ["M9", 146.080, 249.050],
  ["M9", 182.080, 83.050], ["M9", 182.080, 91.050], ["M9", 182.080, 99.050],
  ["M9", 188.080, 83.050], ["M9", 188.080, 91.050], ["M9", 188.080, 99.050],
  ["M9", 194.080, 83.050], ["M9", 194.080, 91.050], ["M9", 194.080, 99.050],
  ["M9", 182.080, 183.050], ["M9", 182.080, 191.050], ["M9", 182.080, 199.050],
  ["M9", 188.080, 183.050], ["M9", 188.080, 191.050], ["M9", 188.080, 199.050],
  ["M9", 194.080, 183.050], ["M9", 194.080, 191.050], ["M9", 194.080, 199.050],
  ["M9", 182.080, 283.050], ["M9", 182.080, 291.050], ["M9", 182.080, 299.050],
  ["M9", 188.080, 283.050], ["M9", 188.080, 291.050], ["M9", 188.080, 299.050],
  ["M9", 194.080, 283.050], ["M9", 194.080, 291.050], ["M9", 194.080, 299.050],
  ["M9", 230.080, 33.050], ["M9", 230.080, 41.050], ["M9", 230.080, 49.050],
  ["M9", 236.080, 33.050], ["M9", 236.080, 41.050], ["M9", 236.080, 49.050],
  ["M9", 242.080, 33.050], ["M9", 242.080, 41.050], ["M9", 242.080, 49.050],
  ["M9", 230.080, 133.050], ["M9", 230.080, 141.050], ["M9", 230.080, 149.050],
  ["M9", 236.080, 133.050], ["M9", 236.080, 141.050], ["M9", 236.080, 149.050],
  ["M9", 242.080, 133.050], ["M9", 242.080, 141.050], ["M9", 242.080, 149.050],
  ["M9", 230.080, 233.050], ["M9", 230.080, 241.050], ["M9", 230.080, 249.050],
  ["M9", 236.080, 233.050], ["M9", 236.080, 241.050], ["M9", 236.080, 249.050],
  ["M9", 242.080, 233.050], ["M9", 242.080, 241.050], ["M9", 242.080, 249.050],
  ["M9", 284.080, 83.050], ["M9", 284.080, 91.050], ["M9", 284.080, 99.050],
  ["M9", 290.080, 83.050], ["M9", 290.080, 91.050], ["M9", 290.080, 99.050],
  ["M9", 296.080, 83.050], ["M9", 296.080, 91.050], ["M9", 296.080, 99.050],
  ["M9", 284.080, 183.050], ["M9", 284.080, 191.050], ["M9", 284.080, 199.050],
  ["M9", 290.080, 183.050], ["M9", 290.080, 191.050], ["M9", 290.080, 199.050],
  ["M9", 296.080, 183.050], ["M9", 296.080, 191.050], ["M9", 296.080, 199.050],
  ["M9", 284.080, 283.050], ["M9", 284.080, 291.050], ["M9", 284.080, 299.050],
  ["M9", 290.080, 283.050], ["M9", 290.080, 291.050], ["M9", 290.080, 299.050],
  ["M9", 296.080, 283.050], ["M9", 296.080, 291.050], ["M9", 296.080, 299.050],
]
sources.VSS = [
  ["M9", 35.080, 83.050], ["M9", 35.080, 91.050], ["M9", 35.080, 99.050],
  ["M9", 41.080, 83.050], ["M9", 41.080, 91.050], ["M9", 41.080, 99.050],
  ["M9", 47.080, 83.050], ["M9", 47.080, 91.050], ["M9", 47.080, 99.050],
  ["M9", 35.080, 183.050], ["M9", 35.080, 191.050], ["M9", 35.080, 199.050],
  ["M9", 41.080, 183.050], ["M9", 41.080, 191.050], ["M9", 41.080, 199.050],
  ["M9", 47.080, 183.050], ["M9", 47.080, 191.050], ["M9", 47.080, 199.050],
  ["M9", 35.080, 283.050], ["M9", 35.080, 291.050], ["M9", 35.080, 299.050],
  ["M9", 41.080, 283.050], ["M9", 41.080, 291.050], ["M9", 41.080, 299.050],
  ["M9", 47.080, 283.050], ["M9", 47.080, 291.050], ["M9", 47.080, 299.050],
  ["M9", 83.080, 33.050], ["M9", 83.080, 41.050], ["M9", 83.080, 49.050],
  ["M9", 89.080, 33.050], ["M9", 89.080, 41.050], ["M9", 89.080, 49.050],
  ["M9", 95.080, 33.050], ["M9", 95.080, 41.050], ["M9", 95.080, 49.050],
  ["M9", 83.080, 133.050], ["M9", 83.080, 141.050], ["M9", 83.080, 149.050],
  ["M9", 89.080, 133.050], ["M9", 89.080, 141.050], ["M9", 89.080, 149.050],
  ["M9", 95.080, 133.050], ["M9", 95.080, 141.050], ["M9", 95.080, 149.050],
  ["M9", 83.080, 233.050], ["M9", 83.080, 241.050], ["M9", 83.080, 249.050],
  ["M9", 89.080, 233.050], ["M9", 89.080, 241.050], ["M9", 89.080, 249.050],
  ["M9", 95.080, 233.050], ["M9", 95.080, 241.050], ["M9", 95.080, 249.050],
  ["M9", 131.080, 83.050], ["M9", 131.080, 91.050], ["M9", 131.080, 99.050],
  ["M9", 137.080, 83.050], ["M9", 137.080, 91.050], ["M9", 137.080, 99.050],
  ["M9", 143.080, 83.050], ["M9", 143.080, 91.050], ["M9", 143.080, 99.050],
  ["M9", 131.080, 183.050], ["M9", 131.080, 191.050], ["M9", 131.080, 199.050],
  ["M9", 137.080, 183.050], ["M9", 137.080, 191.050], ["M9", 137.080, 199.050],
  ["M9", 143.080, 183.050], ["M9", 143.080, 191.050], ["M9", 143.080, 199.050],
  ["M9", 131.080, 283.050], ["M9", 131.080, 291.050], ["M9", 131.080, 299.050],
  ["M9", 137.080, 283.050], ["M9", 137.080, 291.050], ["M9", 137.080, 299.050],
  ["M9", 143.080, 283.050], ["M9", 143.080, 291.050], ["M9", 143.080, 299.050],
  ["M9", 185.080, 33.050], ["M9", 185.080, 41.050], ["M9", 185.080, 49.050],
  ["M9", 191.080, 33.050], ["M9", 191.080, 41.050], ["M9", 191.080, 49.050],
  ["M9", 197.080, 33.050], ["M9", 197.080, 41.050], ["M9", 197.080, 49.050],
  ["M9", 185.080, 133.050], ["M9", 185.080, 141.050], ["M9", 185.080, 149.050],
  ["M9", 191.080, 133.050], ["M9", 191.080, 141.050], ["M9", 191.080, 149.050],
  ["M9", 197.080, 133.050], ["M9", 197.080, 141.050], ["M9", 197.080, 149.050],
  ["M9", 185.080, 233.050], ["M9", 185.080, 241.050], ["M9", 185.080, 249.050],
  ["M9", 191.080, 233.050], ["M9", 191.080, 241.050], ["M9", 191.080, 249.050],
  ["M9", 197.080, 233.050], ["M9", 197.080, 241.050], ["M9", 197.080, 249.050],
  ["M9", 233.080, 83.050], ["M9", 233.080, 91.050], ["M9", 233.080, 99.050],
  ["M9", 239.080, 83.050], ["M9", 239.080, 91.050], ["M9", 239.080, 99.050],
  ["M9", 245.080, 83.050], ["M9", 245.080, 91.050], ["M9", 245.080, 99.050],
  ["M9", 233.080, 183.050], ["M9", 233.080, 191.050], ["M9", 233.080, 199.050],
  ["M9", 239.080, 183.050], ["M9", 239.080, 191.050], ["M9", 239.080, 199.050],
  ["M9", 245.080, 183.050], ["M9", 245.080, 191.050], ["M9", 245.080, 199.050],
  ["M9", 233.080, 283.050], ["M9", 233.080, 291.050], ["M9", 233.080, 299.050],
  ["M9", 239.080, 283.050], ["M9", 239.080, 291.050], ["M9", 239.080, 299.050],
  ["M9", 245.080, 283.050], ["M9", 245.080, 291.050], ["M9", 245.080, 299.050],
  ["M9", 281.080, 33.050], ["M9", 281.080, 41.050], ["M9", 281.080, 49.050],
  ["M9", 287.080, 33.050], ["M9", 287.080, 41.050], ["M9", 287.080, 49.050],
  ["M9", 293.080, 33.050], ["M9", 293.080, 41.050], ["M9", 293.080, 49.050],
  ["M9", 281.080, 133.050], ["M9", 281.080, 141.050], ["M9", 281.080, 149.050],
  ["M9", 287.080, 133.050], ["M9", 287.080, 141.050], ["M9", 287.080, 149.050],
  ["M9", 293.080, 133.050], ["M9", 293.080, 141.050], ["M9", 293.080, 149.050],
  ["M9", 281.080, 233.050], ["M9", 281.080, 241.050], ["M9", 281.080, 249.050],
  ["M9", 287.080, 233.050], ["M9", 287.080, 241.050], ["M9", 287.080, 249.050],
  ["M9", 293.080, 233.050], ["M9", 293.080, 241.050], ["M9", 293.080, 249.050],
]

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
# Crossings
# ----------------------------------------------------------------------------
# AHB-Lite to the core: a four-phase handshake. The request and the
# acknowledge each pass a two-stage synchronizer, and so does the core's
# reset flag that makes the fabric side refuse core accesses.
[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_ahb.request_q", "u_control.u_core.ack", "u_control.u_core.core_reset_q"]
reason = "request, acknowledge and core reset flag of the AHB-Lite handshake, each a level held until the other side answers"

# The held address, write data, staged low word and direction are loaded
# before the request rises and kept until the acknowledge has fallen. The
# core takes them only under its synchronized request.
[[crossing]]
scheme = "qualified"
from   = ["u_control.u_ahb.address_q", "u_control.u_ahb.wdata_q", "u_control.u_ahb.low_q", "u_control.u_ahb.write_q"]
reason = "held AHB-Lite access, stable from before the request until the acknowledge falls, taken under the synchronized request"

# The read word and the error flag are loaded before the acknowledge rises
# and kept until the next access is taken. The fabric side reads them only
# under its synchronized acknowledge.
[[crossing]]
scheme = "qualified"
from   = ["u_control.u_core.rdata_q", "u_control.u_core.error_q"]
reason = "held response of the core, stable from before the acknowledge until the next take, read under the synchronized acknowledge"

# TAP to MBIST: the request, the controller's Test-Logic-Reset flag and the
# run's status each pass a two-stage
# synchronizer. The fail mask stands still from the end of the run, before
# done rises, until the request falls.
[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_tap.request_q", "u_control.u_tap.reset_q", "u_control.u_mbist.busy_q", "u_control.u_mbist.done_q",
          "u_control.u_mbist.pass_q", "u_control.u_mbist.blocked_q", "u_control.u_mbist.fail_mask"]
reason = "MBIST request from the TAP and the run's status back to it, levels of a four-phase handshake"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = [
  "hdr_data[17]", "hdr_data[18]", "hdr_data[19]", "hdr_data[20]", "hdr_data[21]", "hdr_data[22]",
  "hdr_data[23]", "hdr_data[49]", "hdr_data[50]", "hdr_data[51]", "hdr_data[52]", "hdr_data[53]",
  "hdr_data[54]", "hdr_data[55]", "hdr_data[81]", "hdr_data[82]", "hdr_data[83]", "hdr_data[84]",
  "hdr_data[85]", "hdr_data[86]", "hdr_data[87]", "hdr_data[113]", "hdr_data[114]", "hdr_data[115]",
  "hdr_data[116]", "hdr_data[117]", "hdr_data[118]", "hdr_data[119]", "hdr_data[145]", "hdr_data[146]",
  "hdr_data[147]", "hdr_data[148]", "hdr_data[149]", "hdr_data[150]", "hdr_data[151]", "hdr_data[177]",
  "hdr_data[178]", "hdr_data[179]", "hdr_data[180]", "hdr_data[181]", "hdr_data[182]", "hdr_data[183]",
  "hdr_data[209]", "hdr_data[210]", "hdr_data[211]", "hdr_data[212]", "hdr_data[213]", "hdr_data[214]",
  "hdr_data[215]", "hdr_data[241]", "hdr_data[242]", "hdr_data[243]", "hdr_data[244]", "hdr_data[245]",
  "hdr_data[246]", "hdr_data[247]", "hdr_data[273]", "hdr_data[274]", "hdr_data[275]", "hdr_data[276]",
  "hdr_data[277]", "hdr_data[278]", "hdr_data[279]", "hdr_data[305]", "hdr_data[306]", "hdr_data[307]",
  "hdr_data[308]", "hdr_data[309]", "hdr_data[310]", "hdr_data[311]", "hdr_data[337]", "hdr_data[338]",
  "hdr_data[339]", "hdr_data[340]", "hdr_data[341]", "hdr_data[342]", "hdr_data[343]", "hdr_data[369]",
  "hdr_data[370]", "hdr_data[371]", "hdr_data[372]", "hdr_data[373]", "hdr_data[374]", "hdr_data[375]",
  "hdr_data[401]", "hdr_data[402]", "hdr_data[403]", "hdr_data[404]", "hdr_data[405]", "hdr_data[406]",
  "hdr_data[407]", "hdr_data[433]", "hdr_data[434]", "hdr_data[435]", "hdr_data[436]", "hdr_data[437]",
  "hdr_data[438]", "hdr_data[439]", "hdr_data[465]", "hdr_data[466]", "hdr_data[467]", "hdr_data[468]",
  "hdr_data[469]", "hdr_data[470]", "hdr_data[471]", "hdr_data[497]", "hdr_data[498]", "hdr_data[499]",
  "hdr_data[500]", "hdr_data[501]", "hdr_data[502]", "hdr_data[503]"
]
reason = "bits 23 to 17 of every header are ignored by the interface specification"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "the slave tells a transfer from IDLE and BUSY by htrans[1] alone, and answers IDLE and BUSY alike"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The spare clock gate is compared open. Shut, as it is in function, its
# spare flops would hold an unknown start with no partner in the
# synthesized netlist, which the comparison cannot decide. Open, they load
# their tied-low data and are proved constant. They feed only scan inputs,
# which the spare report checks, and the project's own equivalence proves
# the layout netlist with the gate shut.
[[inserted]]
hold   = { scan_en = 0, "spare_clock_icg0/ENA" = 1 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement, and spare cells are placed before global placement"
