# Bighornet-ARU

Bighornet-ARU is the adaptive routing unit of a 64-port dragonfly switch, built in ASAP7 for 1.2 GHz at SS (0.63 V, 100 C). Each of its 16 lanes takes one 32-bit routing header a cycle, reads the destination group's entry from its own copy of the routing table, costs two minimal and two non-minimal candidate ports against queue depth, congestion hints and decisions still in flight, and returns an output port, a path class and a virtual channel seven cycles later. The block has two levels: eight identical hardened tiles (`aru_tile`, two lanes each, with their own copy of the load of all 64 ports) and a top (`aru_top`) with the 16 table SRAMs, the load merge and its 896-bit broadcast, an AHB-Lite slave, MBIST and a test access port. `LANES_PER_TILE` is 2.

![aru_top, routed](runs/aru_top/aru_top_final.png)

The picture shows the routed top of release 1.1 (the release run of commit 33bb3d7) without its M8 and M9 power straps, with the eight tiles above and below the spine. `runs/aru_tile/aru_tile_spares.png` shows the routed tile of the same run with its 25 spare clusters and its spare clock gate marked, the top's global-route congestion map is `runs/aru_top/aru_top_congestion.png`, and `runs/aru_tile/aru_tile_final.png` shows the north-west corner of the routed tile's pin edge.

## Status

Release 1.1 is tagged `v1.1`. It adds tied-off spare cells to both levels, so that a later change of their logic can be made on the metal and via layers alone: 25 clusters of 14 cells in a 5 x 5 grid over the tile and 30 at the top, two rows along the logic strip and one in the gap of each SRAM pair, with one spare clock gate a level (specification, section 14; `runs/spare_cells.rst`). The RTL, ports, pins, outlines and targets are those of release 1.0.1. The release also closes two test gaps: the `core_reset` run holds a count on all 64 ports of every tile across a reset that no slot touches, and `mbist_fault` fails one SRAM of each tile, lane 15 among them, and expects exactly their flags (`runs/gate_enables.rst`, section 7). Every figure below comes from the release run of commit 33bb3d7: `make signoff SIGNOFF_FLAGS=--record` in a clean checkout with the locked limits beside it and an empty `build/`, which took 118 minutes, the last 30 of them beside a CI run. Both levels end SIGNOFF PASS on its layout: `aru_tile` with 27 checks passed and `aru_top` with 29, the locked limits checked and the die-area goals met. Every own check ran and passed but one: the project's power check fails the partial-load ratio, which stands in `signoff/pending` as a miss, and the run exits 1 for that reason alone. The hand-off views (`make handoff`) were built from the same build, with a `MANIFEST` that names `33bb3d7-dirty`, the suffix marking the figures that the release run had written into `runs/signoff.csv` of the same checkout. The commits after 33bb3d7 change documents and run records only.

Releases are rebuilt from their tags: check out the tag in a clean clone, put the locked limits beside it, and run `make signoff SIGNOFF_FLAGS=--record` and then `make handoff`. `v1.0` stands on commit c981704 and `v1.0.1` on commit e0b1e47, whose figures come from the release run of 62acf79 (its layout is that of 1.0); `v1.1` stands on the commit that carries this README, whose figures come from the release run of 33bb3d7.

The spare clock gate's enable is tied low, and the timer takes the gate's output as constant once it is, whatever its test enable. Left so, it leaves the spare flops unclocked in both modes, and the sign-off's constrained check found 25 scan inputs without a launch clock. The constraints of both levels set that enable to 1 by case analysis, so that the spare flops are timed as clocked in every mode; in function the gate is in fact shut, so this adds paths and removes none. The sign-off's equivalence check holds the same enable at 1 in its comparison (`[[inserted]]` in both configurations), since with the gate shut the spare flops hold an unknown start with no partner in the synthesized netlist, which it cannot decide. The spare flops feed scan inputs alone, which the spare report checks, and the project's own equivalence proof compares each layout netlist with the RTL with the gate shut as built.

RTL freeze: the RTL was frozen at commit 62a1a0d. The changes after it are the gates on the top's update bits and retire-line valid bits (commits e5dfac7 and 38a6fad), each naming the power check's report and the power breakdown as its reason, with the design review's findings C4 to C7. A copy of the MBIST registers beside each SRAM pair was tried and taken out again (`runs/aru_top/mbist_copies.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Decisions a cycle, full load | at least 16 | 16 | bench `workload`, tile and top sign-off |
| Header to decision | at most 10 cycles | 7 | bench `workload`, tile and top sign-off |
| Setup at SS, tile | met | +18.3 ps (shift mode +3.23 ns); +22.3 ps in release 1.0.1 | tile sign-off, SIGNOFF PASS |
| Hold at FF, tile | met | +9.5 ps; +9.6 ps in release 1.0.1 | tile sign-off, SIGNOFF PASS |
| Setup at SS, top | met | +28.3 ps (shift mode +2.28 ns); +35.9 ps in release 1.0.1 | top sign-off, SIGNOFF PASS |
| Hold at FF, top | met | +7.6 ps; +5.1 ps in release 1.0.1 | top sign-off, SIGNOFF PASS |
| Slew, capacitance, both levels | Liberty limits (320 ps) | met; worst slew of the top 301.3 ps | tile and top sign-off, `electrical` |
| Flat setup and hold, both levels, SS and FF, both modes | met | setup +3.1 ps (SS, func, `scan_en` to the AHB slave), hold +7.6 ps (FF) | own check `flat-timing` |
| SLVT share, both levels | at most 28% | 14.1% of 271,086 cells | own check `slvt-share` |
| Clock insertion, port to any flop or SRAM | at most 650 ps | 446.0 ps; 236.2 ps to a tile pin (380), 209.9 ps inside a tile (220) | own check `clock-insertion` |
| Idle power over full load, standard cells | at most 15% | 13.6% for the block, 13.2% for a tile | own check `power_ratios_block`, `power_ratios_tile` |
| Partial-load power over full load | at most 40% | 46.1% for the block, 43.1% for a tile, 43.5% for all eight tiles (miss) | own check `power_ratios_block`, `power_ratios_tile` |
| Standard-cell power, full load, block | | 102.68 mW (13.95 mW idle, 47.38 mW partial) | own check `power_ratios_block` |
| Spare cells' share of standard-cell power | | 0.011 mW of the block at every load: 0.01% of full, 0.02% of partial and 0.08% of idle power; 0.001 mW a tile | `make power-breakdown` |
| SRAM enables only on lookup cycles | always | met in the workload, partial and idle runs | own check `sram_enable_duty` |
| Static IR drop, tile | at most 0.6% | 0.20% VDD, 0.21% VSS | tile sign-off |
| Static IR drop, top | at most 1.8% | 1.52% | top sign-off, `ir` |
| Static IR drop, both levels | at most 3% at 1.25 times full load | 1.69% VDD, 1.73% VSS at full load (limit 2.4%) | own check `ir-map` |
| MBIST and TAP on the final netlists | pass | pass from an unknown start and three random starts | own check `mbist_tap_netlist` |
| Every chain shifts | pass | 40 chains, 25,143 flops (spare flops included), every bit intact | own check `scan_shift_top` |
| Four-state from reset | no control output unknown | pass for RTL, tile and top | own check `fourstate_*` |
| Spare cells as planned | tile 25 clusters, top 30; registers within 15 and 30 um | 25 and 30 clusters (350 and 420 cells), every input tied, every output open; 12.1 um in the tile, 27.7 um in the top's strip and 20.9 um in its SRAM gaps | own check `spare-report` |
| Mutants caught | 26 of 30, control 14 of 20 | tile 30 of 30 and 19 of 20; top 29 of 30 and 17 of 20 | tile and top sign-off, `mutants` |
| Clock gates of the load copies and in-flight counts open exactly as specified | always | met in 5 runs and 8 tiles on 33bb3d7; the 7 bad enables, among them the 5 surviving mutants, fail it | own check `gate_enables` (RTL) |
| Equivalence of each level's last netlist with the RTL | proved | proved at both levels, spare clock gate shut as built | `make equivalence-tile`, `equivalence-top` |
| Die | tile at most 5,240 um2, top at most 108,800 um2 | tile 72.31 x 72.36 um (5,232 um2) at 71.5%; top 327.4 x 332.1 um (108,730 um2) | tile and top sign-off, `goals` |

The routed block has 271,086 placed cells: 27,430 in each tile and 51,646 at the top, spares included (350 a tile and 420 at the top, with each level's spare clock gate and its tie), against the first estimates of 32,000 and 30,000 (planned 286,000). The synthesized tile has 23,360 cells (2,167 flops) and the synthesized top 26,937. The top's layout adds its cells mostly as repeaters on the long wires of the spine, on the 896-bit broadcast and on the lanes' buses, and as hold buffers; section 1.1 of the specification gives the counts by kind (`make cell-counts`). The power breakdown of the routed block, by unit and by group, is in `runs/power_breakdown.rst`, and the run records in `runs/` and the results in `checks/README.rst` give the excerpts; `runs/signoff.csv` holds the recorded sign-off figures of release 1.1. The release run took 118 minutes, and the machine's used memory, sampled every 10 s, peaked at 31.1 GB during it, until a CI run was started beside its own checks.

Closed: the specification and interface specification, the reference model and its cases, the RTL of both levels, the testbench (12 runs; mutants and coverage pass at both levels; `core_reset` holds a count on all 64 ports of every tile across a reset that no slot touches, and `mbist_fault` fails one SRAM of each tile), constraints by level and mode, scan chains by placement and by clock domain, designed clock trees, power grids to M6 in the tile and to M9 at the top fed at the bumps of the present die, spare cells at both levels with their report and its bad case, routing, leakage recovery after routing with a guard on every pin's slew and load, a repair stage for routed nets over a limit, GDS of both levels with the tiles merged, the whole sign-off of both levels in both modes (SIGNOFF PASS, release 1.1), flat timing, clock insertion, SLVT share, IR maps, scan shift through the spare flops, four-state and MBIST/TAP simulations of the final netlists, SRAM enable duty, the clock gate enables of the tiles, the idle power ratio, equivalence of each level's last netlist with the RTL, the floorplan and scan check with the spare sites, the power breakdown with every cell in a unit, the hand-off views (`make handoff`) and note (`doc/handoff.rst`), the review of the spare cells (design review, section 6), and CI through detailed routing with the spare report.

Open: the top's setup margin fell from +35.9 to +28.3 ps, more than the 5 ps that the release allows without a fix. The worst path runs from the MBIST write data register to an SRAM of lane 9, the path family of release 1.0.1; the spare cluster in each SRAM pair's gap and the stronger SRAM clock taps are the likely causes, not measured apart, and neither was fixed before the release (`runs/spare_cells.rst`, section 4). Flat timing across both levels meets setup by 3.1 ps, on `scan_en` to the AHB slave's registers, against 22.4 ps in release 1.0.1. The partial-load ratio misses (46.1% for the block, 43.1% for a tile, 43.5% for all eight tiles (miss)); the power that does not follow the headers follows the reports, which the partial workload keeps at the full rate, and meeting the limit needs a broadcast with fewer toggles per report or reports at a rate that follows the headers, which changes the interface specification (Power breakdown of the routed block, section 5; design review, section 5). The global route of the top reads -17.2 ps on a broadcast bit to tile 7; the routed and extracted top meets setup. The sign-off's mutant draw still counts five survivors: 113 of the tile and 25, 90, 91 and 92 of the top, each a clock gate enable of a tile's load copy or in-flight counts that opens in extra cycles; the project's own check `gate_enables` fails on each of them (`runs/gate_enables.rst`), but it reads the enables by hierarchical name, which the sign-off's testbench must not do. No run sets the MBIST fail flags of lanes 0, 3, 4, 7, 8, 11, 12 and 14, so a fault confined to one of those flags would pass the testbench. The spare gates are the kit's xp33 and xp5 sizes, which the layout bars from its own repair, and 2,500 registers of the top outside its strip and SRAM gaps lie up to 69.9 um from a cluster, where the plan sets no limit. The timing and equivalence of the spare flops rest on the spare clock gate's enable being set to 1 in the constraints and in the sign-off's comparison, as described above. The first change planned for the spares (design review, section 6, S1 and S4) belongs to the next release. CI passed 21 of 21 steps in 45.2 minutes on 35f866b, beside the release run's own checks, against 45.6 and 49.8 minutes alone before the spares; it stops at once when under 20 GB of disk are free (`runs/ci_time.rst`). The top's testbench runs take 81 to 84 s together, against the 40 s that the sign-off asks for; the bench check passes. Each open item of the layout stands in `signoff/pending` with its figure and cause.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `aru_pkg.sv` holds the sizes and field layouts |
| `sim/` | simulation models of the table SRAM and the clock gate |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | layout settings and hook scripts of both levels, the floorplan, stage and hand-off scripts |
| `checks/` | the project's own checks across the hierarchy and on the netlists |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface specification, integration notes, design review, hand-off note |
| `runs/` | the run table and records of the runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; its README gives their versions and which tool runs each step |

## Building and testing

The project needs the installed `signoff` command (the sign-off; only SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator, KLayout, Python 3 with pytest, and the four tools named in `tools/README.rst`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model tests, the bench, coverage and mutants under the sign-off command at both levels, the clock gate enable check and its bad enables, the layout of both levels at full size through leakage recovery, the slew and load repair and the final stage with the stage checks and sign-off's layout and constraint checks, the floorplan and scan chain check, the spare report and the equivalence proofs |
| `make signoff` | both levels from RTL to GDS, the whole sign-off of the tile and then of the top, the pictures and every own check; `SIGNOFF_FLAGS=--record` records the figures in `runs/signoff.csv`. It also runs the clock gate enable check beside them. The release run of 33bb3d7 took 118 minutes and used up to 31.1 GB of the machine, so run nothing large beside that |
| `make tile-final`, `make top-final` | each level from RTL to GDS and its routed views |
| `make checks-timing`, `make checks-sim` | the own checks: flat timing, clock insertion, SLVT share and IR maps; scan shift, four-state, MBIST/TAP and power |
| `make power-breakdown` | standard-cell power by unit and by group, after `make check-power` |
| `make cell-counts` | placed cells of both levels by kind |
| `make -f tb/bench.mk bench` | every bench run in Verilator |
| `make -f tb/bench.mk bench-gates`, `bench-gates-bad` | the clock gate enable check on the RTL, and on a copy with seven bad enables, where it must fail |
| `make spare-report`, `spare-report-bad` | the spare cells of both routed levels against their plan, and a copy of the tile with a spare wired into a functional net, where it must fail |
| `make tile-picture-spares` | the routed tile with its spare clusters marked |
| `make equivalence-tile`, `make equivalence-top` | equivalence of each level's last netlist with the RTL |
| `make handoff` | the hand-off views of both levels in `build/handoff`, with its `MANIFEST` (`doc/handoff.rst`) |

`build/` holds every output and is never committed.
