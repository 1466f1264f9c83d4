# Bighornet-ARU

Bighornet-ARU is the adaptive routing unit of a 64-port dragonfly switch, built in ASAP7 for 1.2 GHz at SS (0.63 V, 100 C). Each of its 16 lanes takes one 32-bit routing header a cycle, reads the destination group's entry from its own copy of the routing table, costs two minimal and two non-minimal candidate ports against queue depth, congestion hints and decisions still in flight, and returns an output port, a path class and a virtual channel seven cycles later. The block has two levels: eight identical hardened tiles (`aru_tile`, two lanes each, with their own copy of the load of all 64 ports) and a top (`aru_top`) with the 16 table SRAMs, the load merge and its 896-bit broadcast, an AHB-Lite slave, MBIST and a test access port. `LANES_PER_TILE` is 2.

![aru_top, routed](runs/aru_top/aru_top_final.png)

The picture shows the routed top without its M8 and M9 power straps, with the eight tiles above and below the spine (layout of commit 6f2997e). The top's global-route congestion map is `runs/aru_top/aru_top_congestion.png` and the routed tile is `runs/aru_tile/aru_tile_final.png`.

## Status

Both levels are routed to GDS and signed off by the sign-off command: `aru_tile` and `aru_top` each end SIGNOFF PASS on the layout of commit 6f2997e (RTL of 62a1a0d). Two targets that the command does not judge are missed: the idle and partial-load power ratios. Every figure below comes from that layout, with the run that made it.

RTL freeze: the RTL is frozen at commit 62a1a0d. A later change to `rtl/` needs a reason from a report, a design review finding or a failing test, named in its commit message.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Decisions a cycle, full load | at least 16 | 16 | bench `workload`, in both sign-off runs |
| Header to decision | at most 10 cycles | 7 | bench `workload`, in both sign-off runs |
| Setup at SS, tile | met | +17.1 ps (shift mode +3.23 ns) | tile sign-off |
| Hold at FF, tile | met | +8.1 ps | tile sign-off |
| Setup at SS, top | met | +31.9 ps (shift mode +2.25 ns) | top sign-off |
| Hold at FF, top | met | +6.6 ps | top sign-off |
| Flat setup and hold, both levels, SS and FF, both modes | met | setup +19.7 ps (SS, func), hold +8.1 ps (FF) | own check `flat-timing` |
| SLVT share, both levels | at most 28% | 22.9% of 269,987 cells | own check `slvt-share` |
| Clock insertion, port to any flop or SRAM | at most 650 ps | 436.1 ps; 249.9 ps to a tile pin (380), 184.2 ps inside a tile (220) | own check `clock-insertion` |
| Idle power over full load, standard cells | at most 15% | 17.2% for the block, 15.3% for a tile (miss) | own check `power_ratios_block`, `power_ratios_tile` |
| Partial-load power over full load | at most 40% | 47.9% for the block, 44.2% for a tile (miss) | own check `power_ratios_block`, `power_ratios_tile` |
| SRAM enables only on lookup cycles | always | met: 23,680, 5,912 and 0 lookups, each with its enable and no other | own check `sram_enable_duty` |
| Static IR drop, tile | at most 0.6% | 0.20% VDD, 0.21% VSS | tile sign-off |
| Static IR drop, top | at most 1.8% | 1.62% VDD, 1.64% VSS | top sign-off |
| Static IR drop, both levels | at most 3% at 1.25 times full load | 1.82% VDD, 1.86% VSS at full load (limit 2.4%) | own check `ir-map` |
| MBIST and TAP on the final netlists | pass | pass from an unknown start and three random starts | own check `mbist_tap_netlist` |
| Every chain shifts | pass | 40 chains, 24,913 flops, every bit intact | own check `scan_shift_top` |
| Cells | about 290,000 placed | 269,987 (8 x 27,200 a tile, 52,387 at the top) | layout runs |
| Power, full-load window | | 165.5 mW (top with macros), 9.01 mW a tile | both sign-off runs |
| Die | | 327.4 x 332.1 um, 108,730 um2; tile 72.31 x 72.36 um at 71.3% | layout runs |

The synthesized tile has 23,360 cells (2,167 flops), the synthesized top 27,473 of its own (7,664 flops). The run records in `runs/` and the results in `checks/README.rst` give the excerpts; `runs/signoff.csv` holds the recorded sign-off figures.

Closed: the specification and interface specification, the reference model and its cases, the RTL of both levels (frozen), the testbench (11 runs, mutants and coverage pass at both levels), constraints by level and mode, scan chains by placement and by clock domain, designed clock trees, power grids to M6 in the tile and to M9 at the top with bump feed points, routing, GDS of both levels with the tiles merged, the whole sign-off of both levels in both modes (SIGNOFF PASS), flat timing, clock insertion, SLVT share, IR maps, scan shift, four-state and MBIST/TAP simulations of the final netlists, equivalence of each level's last netlist with the RTL, and CI through detailed routing.

Open: the idle and partial-load power ratios miss (block 17.2% and 47.9%, tile 15.3% and 44.2%). Per-port clock gating of the tile's load copy and in-flight counts took partial load from 50.4% to 47.9% but the tile's root clock, the top's clock tree, the broadcast's repeaters and leakage do not scale with headers; the trials are in section 4 of `doc/design_review.rst`. Each open item stands in `signoff/pending` with its figure and cause.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `aru_pkg.sv` holds the sizes and field layouts |
| `sim/` | simulation models of the table SRAM and the clock gate |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | layout settings and hook scripts of both levels, the floorplan and stage checks |
| `checks/` | the project's own checks across the hierarchy and on the netlists |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface specification, integration notes, design review, hand-off note |
| `runs/` | the run table and records of the runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; its README gives their versions and which tool runs each step |

## Building and testing

The project needs the installed `signoff` command (the sign-off; only SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator, KLayout, Python 3 with pytest, and the four tools named in `tools/README.rst`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model tests, the bench, coverage and mutants under the sign-off command at both levels, the layout of both levels at full size through detailed routing with the stage checks and sign-off's layout and constraint checks, the floorplan and scan chain check and the equivalence proofs |
| `make signoff` | both levels from RTL to GDS, the whole sign-off of the tile and then of the top, the pictures and every own check |
| `make tile-final`, `make top-final` | each level from RTL to GDS and its routed views |
| `make checks-timing`, `make checks-sim` | the own checks: flat timing, clock insertion, SLVT share and IR maps; scan shift, four-state, MBIST/TAP and power |
| `make -f tb/bench.mk bench` | every bench run in Verilator |
| `make equivalence-tile`, `make equivalence-top` | equivalence of each level's last netlist with the RTL |
| `make handoff` | the hand-off views of both levels in `build/handoff`, with its `MANIFEST` (`doc/handoff.rst`) |

`build/` holds every output and is never committed.
