# Bighornet-ARU

Bighornet-ARU is the adaptive routing unit of a 64-port dragonfly switch, built in ASAP7 for 1.2 GHz at SS (0.63 V, 100 C). Each of its 16 lanes takes one 32-bit routing header a cycle, reads the destination group's entry from its own copy of the routing table, costs two minimal and two non-minimal candidate ports against queue depth, congestion hints and decisions still in flight, and returns an output port, a path class and a virtual channel seven cycles later. The block has two levels: eight identical hardened tiles (`aru_tile`, two lanes each, with their own copy of the load of all 64 ports) and a top (`aru_top`) with the 16 table SRAMs, the load merge and its 896-bit broadcast, an AHB-Lite slave, MBIST and a test access port. `LANES_PER_TILE` is 2.

![aru_top, routed](runs/aru_top/aru_top_final.png)

The picture shows the routed top of release 1.1's layout, which release 1.2 kept, without its M8 and M9 power straps, with the eight tiles above and below the spine. `runs/aru_tile/aru_tile_eco.png` shows the 14 nets of release 1.2's change in the tile highlighted, with the six spares that it took, `runs/aru_tile/aru_tile_spares.png` the routed tile with its 25 spare clusters marked, the top's global-route congestion map is `runs/aru_top/aru_top_congestion.png`, and `runs/aru_tile/aru_tile_final.png` shows the north-west corner of the routed tile's pin edge.

## Status

Release 1.3 takes the change of release 1.2 into the sources and lays out both levels again. A header on vc 3 is routed as a detour header, because a non-minimal hop would leave it on the channel on which it arrived (interface specification, section 4.4). Release 1.2 made that change on release 1.1's routed tile, from spare cells and with the RTL, model, case and bench changes as patches applied to a copy (specification, section 15; `runs/metal_change.rst`). The RTL, the model, the cases and the bench now carry the rule themselves, and the patch set, its change script and the ECO sign-off configurations stay at release 1.2's commit. `make signoff` builds both levels from RTL to GDS, runs the base sign-off configurations of both levels and every own check on that design, and `make handoff` hands it off. The bench's `mbist_fault` run now runs MBIST eight times, each time with the fault in another set of SRAMs, so that every lane's fail flag is shown to follow its own SRAM alone.

Release 1.3 has not been laid out or signed off yet. Every figure below comes from the release run of release 1.2, commit 665d7f5: `make signoff SIGNOFF_FLAGS=--record` of that commit in a clean checkout with the locked limits beside it and an empty `build/`, which took 143 minutes. It rebuilt release 1.1's layout of both levels, applied the metal-only change and signed off each level in its ECO configuration. `aru_tile_eco` ended SIGNOFF PASS with its own goals met (no cell added, removed, moved or resized, 14 nets routed again). `aru_top_eco` ended SIGNOFF OPEN, because its frozen check does not run on a top that keeps its whole layout; a byte comparison of the top's DEF with release 1.1's stood in. Every other check of the top passed. The project's power check failed the partial-load ratio, a listed miss.

Releases are rebuilt from their tags: check out the tag in a clean clone, put the locked limits beside it, and run `make signoff SIGNOFF_FLAGS=--record` and then `make handoff`. `v1.0` stands on commit c981704 and `v1.0.1` on commit e0b1e47, whose figures come from the release run of 62acf79 (its layout is that of 1.0); `v1.1` stands on commit f6f5c0a, whose figures come from the release run of 33bb3d7; `v1.2` stands on commit 0a79c86, whose figures come from the release run of 665d7f5. From `v1.2`, `make signoff` and `make handoff` build release 1.1's layout and then the changed design.

The spare clock gate's enable is tied low, and the timer takes the gate's output as constant once it is, whatever its test enable. The constraints of both levels set that enable to 1 by case analysis, so that the spare flops are timed as clocked in every mode; in function the gate is in fact shut, so this adds paths and removes none. The sign-off's equivalence check holds the same enable at 1 in its comparison (`[[inserted]]`), since with the gate shut the spare flops hold an unknown start with no partner in the synthesized netlist. The change of release 1.2 took no spare flop, so the gate keeps its tied-low enable.

RTL freeze: release 1.3's RTL is release 1.1's with the one term of release 1.2 in the lane's choice (`as_detour = t3_detour || t3_vc == 3`).

The figures of release 1.2's run are given below, with the run of that release that measured each.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Decisions a cycle, full load | at least 16 | 16 | bench `workload`, tile and top sign-off |
| Header to decision | at most 10 cycles | 7 | bench `workload`, tile and top sign-off |
| Setup at SS, tile | met | +18.3 ps, as in release 1.1 | tile ECO sign-off, SIGNOFF PASS |
| Hold at FF, tile | met | +9.5 ps, as in release 1.1 | tile ECO sign-off, SIGNOFF PASS |
| Setup at SS, top | met | +28.3 ps (shift mode +2.28 ns), as in release 1.1; +35.9 ps in release 1.0.1 | top ECO sign-off |
| Hold at FF, top | met | +7.6 ps, as in release 1.1 | top ECO sign-off |
| Slack of the change's paths (SS setup, FF hold) | met | setup +260.3 ps and hold +108.8 ps through the new gates; hold of the scan paths from the changed registers +16.7 ps at least | release 1.2's ECO stage |
| Flat setup and hold, both levels, SS and FF, both modes | met | setup +3.1 ps (SS, func, `scan_en` to the AHB slave), hold +7.6 ps (FF), as in release 1.1 | own check `flat-timing` |
| SLVT share, both levels | at most 28% | 14.1% of 271,086 cells | own check `slvt-share` |
| Clock insertion, port to any flop or SRAM | at most 650 ps | 446.0 ps; 236.2 ps to a tile pin (380), 209.9 ps inside a tile (220) | own check `clock-insertion` |
| Idle power over full load, standard cells | at most 15% | 13.6% for the block, 13.2% for a tile (13.6% and 13.2% in release 1.1) | own check `power_ratios_block`, `power_ratios_tile` |
| Partial-load power over full load | at most 40% | 46.1% for the block, 43.0% for a tile, 43.4% for all eight tiles (miss; 46.1%, 43.1% and 43.5% in release 1.1) | own check `power_ratios_block`, `power_ratios_tile` |
| Standard-cell power, full load, block | | 102.54 mW (13.95 mW idle, 47.23 mW partial); 102.68 mW in release 1.1, with release 1.1's cases | own check `power_ratios_block` |
| SRAM enables only on lookup cycles | always | met in the workload, partial and idle runs | own check `sram_enable_duty` |
| Static IR drop, tile | at most 0.6% | 0.20% VDD, 0.21% VSS | tile ECO sign-off |
| Static IR drop, top | at most 1.8% | 1.49% VDD, 1.52% VSS | top ECO sign-off, `ir` |
| Static IR drop, both levels | at most 3% at 1.25 times full load | 1.69% VDD, 1.73% VSS at full load (limit 2.4%) | own check `ir-map` |
| MBIST and TAP on the final netlists | pass | pass from an unknown start and three random starts | own check `mbist_tap_netlist` |
| Every chain shifts | pass | 40 chains, 25,143 flops (spare flops included), every bit intact | own check `scan_shift_top` |
| Four-state from reset | no control output unknown | pass for RTL, tile and top | own check `fourstate_*` |
| Spare cells as planned | tile 25 clusters, top 30; registers within 15 and 30 um | 6 spares taken in the tile (clusters 19 and 24), each at its site, wired and loaded; every other input tied and output open; 12.1 um in the tile, 27.7 um in the top's strip and 20.9 um in its SRAM gaps | own check `spare-report` with release 1.2's list of taken spares |
| Mutants caught | 26 of 30, control 14 of 20 | tile 30 of 30 and 20 of 20; top 29 of 30 and 17 of 20 (survivors 25, 90, 92 and 93, clock gate enables); every drawn mutant of the new term caught | ECO sign-off, `mutants` |
| Clock gates of the load copies and in-flight counts open exactly as specified | always | met in 5 runs and 8 tiles on release 1.2's RTL (59,830,848 gate-cycles); the 7 bad enables, among them the 4 surviving mutants, fail it | own check `gate_enables` (release 1.2's RTL) |
| Equivalence of each level's last netlist with the RTL | proved | proved at both levels against release 1.2's RTL; the changed tile also shown to differ from release 1.1's RTL | release 1.2's equivalence proofs |
| Metal-only change | no cell added, removed, moved or resized; only the change's nets routed | 0, 0, 0 and 0 cells; 14 nets, on M1 to M4; M6 to M9 unchanged, one M5 segment removed | tile ECO sign-off, `frozen` and `goals`; release 1.2's layer report |
| Die | tile at most 5,240 um2, top at most 108,800 um2 | tile 72.31 x 72.36 um (5,232 um2) at 71.5%; top 327.4 x 332.1 um (108,730 um2) | tile and top ECO sign-off, `goals` |

The routed block has 271,086 placed cells: 27,430 in each tile and 51,646 at the top, spares included (350 a tile and 420 at the top, with each level's spare clock gate and its tie), against the first estimates of 32,000 and 30,000 (planned 286,000). The synthesized tile of release 1.1 has 23,360 cells (2,167 flops), and release 1.2's RTL, which release 1.3 takes, synthesizes to 23,047; the synthesized top has 26,937. Section 1.1 of the specification gives the counts by kind (`make cell-counts`). The power breakdown of release 1.1's block, by unit and by group, is in `runs/power_breakdown.rst`, and the run records in `runs/` and the results in `checks/README.rst` give the excerpts; `runs/signoff.csv` holds the recorded sign-off figures. The release run took 143 minutes, and the machine's used memory, sampled every 10 s, peaked at 29.7 GB until a CI run was started beside its own checks, 45.5 GB with it.

Closed: the specification and interface specification, the reference model and its cases, the RTL of both levels with the vc 3 rule, the testbench (12 runs; mutants and coverage pass at both levels; `mbist_fault` shows every lane's fail flag following its own SRAM alone), constraints by level and mode, scan chains by placement and by clock domain, designed clock trees, power grids to M6 in the tile and to M9 at the top fed at the bumps of the present die, spare cells at both levels with their report, routing, leakage recovery after routing, a repair stage for routed nets over a limit, GDS of both levels with the tiles merged, release 1.1's sign-off of both levels (SIGNOFF PASS), the metal-only change of release 1.2 and its tile sign-off (SIGNOFF PASS), flat timing of release 1.2's top with the changed tile, clock insertion, SLVT share, IR maps, scan shift, four-state and MBIST/TAP simulations of the final netlists, SRAM enable duty, the clock gate enables of the tiles, the idle power ratio, equivalence of each level's last netlist with the RTL, the floorplan and scan check, the hand-off views (`make handoff`) and note (`doc/handoff.rst`), and CI through detailed routing.

Open: Release 1.3's layout, sign-off, own checks and CI have not been run; `make signoff` gives its figures. The items of release 1.1 that need a new placement are left to that layout: the top's setup margin fell from +35.9 to +28.3 ps in release 1.1, more than the 5 ps that a release allows without a fix (the MBIST write data to an SRAM of lane 9; the spare cluster in each SRAM pair's gap and the stronger SRAM clock taps are the likely causes, not measured apart; `runs/spare_cells.rst`, section 4), and flat timing meets setup by 3.1 ps on `scan_en` to the AHB slave's registers. The partial-load ratio misses (46.1% for the block, 43.0% for a tile, 43.4% for all eight tiles); the power that does not follow the headers follows the reports, which the partial workload keeps at the full rate (Power breakdown of the routed block, section 5; design review, section 5). The global route of the top reads -17.2 ps on a broadcast bit to tile 7; the routed and extracted top meets setup. The sign-off's mutant draw counts four survivors at the top, each a clock gate enable of a tile's in-flight counts that opens in extra cycles; the project's own check `gate_enables` fails on each of them, but it reads the enables by hierarchical name, which the sign-off's testbench must not do. The spare gates are the kit's xp33 and xp5 sizes, which the layout bars from its own repair, and 2,500 registers of the top outside its strip and SRAM gaps lie up to 69.9 um from a cluster. CI last passed 28 of 28 steps in 53.6 minutes on 8bdcb0d, with release 1.2's ECO steps and beside the release run's own checks; without those steps it ran in about 45 minutes (`runs/ci_time.rst`). The top's testbench runs took about 87 s together in release 1.2, against the 40 s that the sign-off asks for, and its bench check passed; the eight MBIST runs of `mbist_fault` add about 17 s to them (`runs/mbist_fault.rst`). Each open item of the layout stands in `signoff/pending` with its figure and cause.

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
| `bash .ci/run` | the test command: model tests; bench, coverage and mutants under the sign-off command at both levels; the clock gate enable check and its bad enables; the layout of both levels at full size through the final stage with the stage checks and sign-off's layout and constraint checks; the floorplan and scan chain check, the spare report and the equivalence proofs |
| `make signoff` | both levels from RTL to GDS, the whole sign-off of the tile and then of the top, the pictures, every own check, the floorplan check and the equivalence proofs; `SIGNOFF_FLAGS=--record` records the figures in `runs/signoff.csv`. The clock gate enable check of the RTL runs beside them. The last release run took 143 minutes, so run nothing large beside it |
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
