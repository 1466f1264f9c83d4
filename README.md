# Bighornet-ARU

Bighornet-ARU is the adaptive routing unit of a 64-port dragonfly switch, built in ASAP7 for 1.2 GHz at SS (0.63 V, 100 C). Each of its 16 lanes takes one 32-bit routing header a cycle, reads the destination group's entry from its own copy of the routing table, costs two minimal and two non-minimal candidate ports against queue depth, congestion hints and decisions still in flight, and returns an output port, a path class and a virtual channel seven cycles later. The block has two levels: eight identical hardened tiles (`aru_tile`, two lanes each, with their own copy of the load of all 64 ports) and a top (`aru_top`) with the 16 table SRAMs, the load merge and its 896-bit broadcast, an AHB-Lite slave, MBIST and a test access port. `LANES_PER_TILE` is 2.

![aru_top, routed](runs/aru_top/aru_top_final.png)

The picture shows the routed top of release 1.0.1 (the layout of release 1.0, rebuilt at commit 62acf79) without its M8 and M9 power straps, with the eight tiles above and below the spine. The top's global-route congestion map is `runs/aru_top/aru_top_congestion.png`, and `runs/aru_tile/aru_tile_final.png` shows the north-west corner of the routed tile's pin edge.

## Status

Release 1.0.1 is tagged `v1.0.1`; release 1.0 stays tagged `v1.0` on commit c981704. Release 1.0.1 changes no RTL, constraint or flow setting, so its layout is that of release 1.0. It adds a testbench run with a failing SRAM (`mbist_fault`), a check of the tiles' clock gate enables against the specification, and corrected rules of the power breakdown. Every figure below comes from the release run of commit 62acf79: `make signoff SIGNOFF_FLAGS=--record` in a clean checkout with the locked limits beside it and an empty `build/`, which took 110 minutes alone. Both levels end SIGNOFF PASS on its layout: `aru_tile` with 27 checks passed and `aru_top` with 29, the locked limits checked and the die-area goals met. The hand-off views (`make handoff`) were built from the same build, with a `MANIFEST` that names 62acf79. The run exits 1 for one reason only: the project's own power check fails the partial-load ratio, which stands in `signoff/pending` as a miss. The commits after 62acf79 change documents, run records, CI and the testbench: commit 731c340 adds to the `core_reset` run a core reset that no slot touches, after which every tile must show its in-flight counts cleared, and makes the first 100 cycles of the `after_reset` case free of reports. The sign-off's bench, coverage and mutants at both levels and its gatesim of the top were run again on 731c340 with the release run's results (`runs/gate_enables.rst`, section 6). The release run's `runs/signoff.csv` and the pictures equal those of release 1.0.

RTL freeze: the RTL was frozen at commit 62a1a0d. The changes after it are the gates on the top's update bits and retire-line valid bits (commits e5dfac7 and 38a6fad), each naming the power check's report and the power breakdown as its reason, with the design review's findings C4 to C7. A copy of the MBIST registers beside each SRAM pair was tried and taken out again (`runs/aru_top/mbist_copies.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Decisions a cycle, full load | at least 16 | 16 | bench `workload`, tile and top sign-off |
| Header to decision | at most 10 cycles | 7 | bench `workload`, tile and top sign-off |
| Setup at SS, tile | met | +22.3 ps (shift mode +3.23 ns) | tile sign-off, SIGNOFF PASS |
| Hold at FF, tile | met | +9.6 ps | tile sign-off, SIGNOFF PASS |
| Setup at SS, top | met | +35.9 ps (shift mode +2.25 ns) | top sign-off, SIGNOFF PASS |
| Hold at FF, top | met | +5.1 ps | top sign-off, SIGNOFF PASS |
| Slew, capacitance, both levels | Liberty limits (320 ps) | met; worst slew of the top 287.6 ps | tile and top sign-off, `electrical` |
| Flat setup and hold, both levels, SS and FF, both modes | met | setup +22.4 ps (SS, func), hold +5.1 ps (FF) | own check `flat-timing` |
| SLVT share, both levels | at most 28% | 14.1% of 267,093 cells | own check `slvt-share` |
| Clock insertion, port to any flop or SRAM | at most 650 ps | 426.9 ps; 243.5 ps to a tile pin (380), 174.1 ps inside a tile (220) | own check `clock-insertion` |
| Idle power over full load, standard cells | at most 15% | 13.3% for the block, 12.8% for a tile | own check `power_ratios_block`, `power_ratios_tile` |
| Partial-load power over full load | at most 40% | 46.0% for the block, 42.8% for a tile, 43.2% for all eight tiles (miss) | own check `power_ratios_block`, `power_ratios_tile` |
| Standard-cell power, full load, block | | 102.16 mW (13.55 mW idle, 46.96 mW partial) | own check `power_ratios_block` |
| SRAM enables only on lookup cycles | always | met: 23,680, 5,912 and 0 lookups, each with its enable and no other | own check `sram_enable_duty` |
| Static IR drop, tile | at most 0.6% | 0.21% VDD, 0.23% VSS | tile sign-off |
| Static IR drop, top | at most 1.8% | 1.51% | top sign-off, `ir` |
| Static IR drop, both levels | at most 3% at 1.25 times full load | 1.71% VDD, 1.74% VSS at full load (limit 2.4%) | own check `ir-map` |
| MBIST and TAP on the final netlists | pass | pass from an unknown start and three random starts | own check `mbist_tap_netlist` |
| Every chain shifts | pass | 40 chains, 24,913 flops, every bit intact | own check `scan_shift_top` |
| Four-state from reset | no control output unknown | pass for RTL, tile and top | own check `fourstate_*` |
| Mutants caught | 26 of 30, control 14 of 20 | tile 30 of 30 and 19 of 20; top 29 of 30 and 17 of 20 | tile and top sign-off, `mutants` |
| Clock gates of the load copies and in-flight counts open exactly as specified | always | met in 58,609,984 gate-cycles of 5 runs and 8 tiles (731c340); the 7 bad enables, among them the 5 surviving mutants, fail it | own check `gate_enables` (RTL) |
| Die | tile at most 5,240 um2, top at most 108,800 um2 | tile 72.31 x 72.36 um (5,232 um2) at 70.6%; top 327.4 x 332.1 um (108,730 um2) | tile and top sign-off, `goals` |

The routed block has 267,093 placed cells: 27,050 in each tile and 50,693 at the top, against the first estimates of 32,000 and 30,000 (planned 286,000). The synthesized tile has 23,360 cells (2,167 flops). The top's layout adds its cells mostly as repeaters on the long wires of the spine, on the 896-bit broadcast and on the lanes' buses, and as hold buffers; section 1.1 of the specification gives the counts by kind (`make cell-counts`). The power breakdown of the routed block, by unit and by group, is in `runs/power_breakdown.rst`, and the run records in `runs/` and the results in `checks/README.rst` give the excerpts; `runs/signoff.csv` holds the recorded sign-off figures of release 1.0.1. The top's sign-off took 43 minutes, and the machine's used memory, sampled every 10 s, peaked at 34.2 GB during it.

Closed: the specification and interface specification, the reference model and its cases, the RTL of both levels, the testbench (12 runs, among them an MBIST run on SRAMs with a stuck bit; mutants and coverage pass at both levels), constraints by level and mode, scan chains by placement and by clock domain, designed clock trees, power grids to M6 in the tile and to M9 at the top fed at the bumps of the present die, routing, leakage recovery after routing with a guard on every pin's slew and load, a repair stage for routed nets over a limit, GDS of both levels with the tiles merged, the whole sign-off of both levels in both modes (SIGNOFF PASS, release 1.0.1), flat timing, clock insertion, SLVT share, IR maps, scan shift, four-state and MBIST/TAP simulations of the final netlists, SRAM enable duty, the clock gate enables of the tiles, the idle power ratio, equivalence of each level's last netlist with the RTL, the power breakdown with every cell in a unit, the hand-off views (`make handoff`) and note (`doc/handoff.rst`), and CI through detailed routing.

Open: the partial-load ratio misses (block 46.0%, tile 42.8%, all eight tiles 43.2%) on the layout of releases 1.0 and 1.0.1. The power that does not follow the headers is 28.6 mW, 28.0% of full load, and partial load meets 40% only below 20%. The power breakdown puts about 20.4 mW of it beyond gating: the clock trunks ahead of the gates (5.5 mW), the report path, which the partial workload keeps at the full rate (11.3 mW: load copies, merge, port-state broadcast), and leakage. Gating the rest would leave partial load at about 41% at best. The top's remaining levers (clock trunk, port-state repeaters, SRAM clock drivers, retire-line valid banks) hold 6.4 mW if removed whole, and a cut of 3 to 4 mW would give about 44%. Meeting the limit needs a broadcast with fewer toggles per report, or reports at a rate that follows the headers, which changes the interface specification (Power breakdown of the routed block, section 5; design review, section 5). The global route of the top reads -0.0 ps on the MBIST controls to the SRAMs; the routed and extracted top meets setup. The sign-off's mutant draw still counts five survivors: 113 of the tile and 25, 90, 91 and 92 of the top, each a clock gate enable of a tile's load copy or in-flight counts that opens in extra cycles. No input at the top's ports can reveal them, since a gate that opens too often clocks registers that load their own value (Block playback cases, sections 4 and 5). The project's own check `gate_enables` fails on each of them (`runs/gate_enables.rst`), but it reads the enables by hierarchical name, and the sign-off's testbench must not reach inside the design, so the sign-off cannot use it. Mutant 16 of the top is caught by the new run `mbist_fault`. A count group gate held shut in reset, which keeps its counts across a core reset, passed every testbench run of release 1.0.1; from 731c340 on, the `core_reset` run fails on it, but its reset that no slot touches holds only one port of each group of eight. The fault run sets the same bit in all 16 SRAMs, so it does not show that a failure sets only its own lane's flag. CI takes about 46 to 59 minutes alone (its runs of 720b218 and 10b7987 took 45.6 and 49.8 minutes and used up to 39.4 GB of memory; it stops at once when under 20 GB of disk are free, since a CI run of e0b1e47 failed, most likely on a full disk), against the 35 minutes sought: its tail is the top's constraint checks, whose audits run on one thread each for 15 to 20 minutes after the top's final stage (`runs/ci_time.rst`). The top's testbench runs take about 76 to 100 s together (81 s on 731c340), against the 40 s that the sign-off asks for; the bench check passes. Each open item of the layout stands in `signoff/pending` with its figure and cause.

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
| `bash .ci/run` | the test command: model tests, the bench, coverage and mutants under the sign-off command at both levels, the clock gate enable check and its bad enables, the layout of both levels at full size through leakage recovery, the slew and load repair and the final stage with the stage checks and sign-off's layout and constraint checks, the floorplan and scan chain check and the equivalence proofs |
| `make signoff` | both levels from RTL to GDS, the whole sign-off of the tile and then of the top, the pictures and every own check; `SIGNOFF_FLAGS=--record` records the figures in `runs/signoff.csv`. It also runs the clock gate enable check beside them. The release run took 110 minutes alone, and its top sign-off used up to 34.2 GB of the machine, so run nothing large beside that |
| `make tile-final`, `make top-final` | each level from RTL to GDS and its routed views |
| `make checks-timing`, `make checks-sim` | the own checks: flat timing, clock insertion, SLVT share and IR maps; scan shift, four-state, MBIST/TAP and power |
| `make power-breakdown` | standard-cell power by unit and by group, after `make check-power` |
| `make cell-counts` | placed cells of both levels by kind |
| `make -f tb/bench.mk bench` | every bench run in Verilator |
| `make -f tb/bench.mk bench-gates`, `bench-gates-bad` | the clock gate enable check on the RTL, and on a copy with seven bad enables, where it must fail |
| `make equivalence-tile`, `make equivalence-top` | equivalence of each level's last netlist with the RTL |
| `make handoff` | the hand-off views of both levels in `build/handoff`, with its `MANIFEST` (`doc/handoff.rst`) |

`build/` holds every output and is never committed.
