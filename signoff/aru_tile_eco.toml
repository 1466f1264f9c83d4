# ============================================================================
# aru_tile_eco.toml : sign-off of the tile after its metal-only change
# ============================================================================

include = "signoff/aru_tile.limits.toml"
design  = "designs/aru_tile_eco.json"

[files]
synth = "build/flow/aru_tile_eco/synth/aru_tile.v"
def   = "build/flow/aru_tile_eco/final/aru_tile.def"
gds   = "build/flow/aru_tile_eco/final/aru_tile.gds"

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------
# Release 1.1's routed tile is the start. The change may only rewire spares
# that stand at their sites, so every cell, the pins, the outline and the
# clock tree stay, and only the nets of the change are routed again: per
# lane the three registers' outputs, three new nets and the cluster's
# tie-low net.
[frozen]
start  = "build/flow/aru_tile/final/aru_tile.def"
keep   = ["placement", "base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
reason = "release 1.2 changes the tile on the metal and via layers alone"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 14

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

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The full-load run of the top's testbench gives the activity. Its window
# leaves out the reset and the table writes ahead of the traffic.
[power]
workload = "test=workload"
from_ns  = "playback_start_ns"
to_ns    = "playback_end_ns"

# ----------------------------------------------------------------------------
# Macros of the testbench
# ----------------------------------------------------------------------------
# The tile is simulated where it stands in the top's testbench, whose table
# SRAMs take the project's own model: the kit's ORs each write into the old
# word.
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The top owns 65% of every path that crosses a tile pin, in both modes. The
# spine's repeaters drive the inputs, and each output runs to a register of
# the top. The scan enable is the exception: the top's own buffer tree
# brings it to the tile pins in under half the period (flat timing of the
# routed top met 65% with 205 ps to spare), and inside the tile it reaches
# every scan flop and clock gate, so the top owns 45% of it.
[[timing.port]]
name       = "scan_en"
input_pct  = [0.0, 45.0]
driver     = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name       = "*"
input_pct  = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = [
  "bcast[646]", "bcast[654]", "bcast[662]", "bcast[670]",
  "bcast[678]", "bcast[686]", "bcast[694]", "bcast[702]",
  "bcast[710]", "bcast[718]", "bcast[726]", "bcast[734]",
  "bcast[742]", "bcast[750]", "bcast[758]", "bcast[766]",
  "bcast[774]", "bcast[782]", "bcast[790]", "bcast[798]",
  "bcast[806]", "bcast[814]", "bcast[822]", "bcast[830]",
  "bcast[838]", "bcast[846]", "bcast[854]", "bcast[862]",
  "bcast[870]", "bcast[878]", "bcast[886]", "bcast[894]"
]
reason = "bit 6 of each new and retire slot of the broadcast is the decision's path class, which the in-flight counts of a tile do not use"

[[allow]]
what   = "unread_input"
names  = [
  "lane_entry[6]", "lane_entry[14]", "lane_entry[22]", "lane_entry[30]",
  "lane_entry[38]", "lane_entry[46]", "lane_entry[54]", "lane_entry[62]",
  "lane_entry[70]", "lane_entry[78]", "lane_entry[86]", "lane_entry[94]",
  "lane_entry[102]", "lane_entry[110]", "lane_entry[118]", "lane_entry[126]"
]
reason = "bit 6 of each table slot is spare and ignored by the interface specification"
