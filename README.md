# Bighornet-ARU

Bighornet-ARU is the adaptive routing unit of a 64-port dragonfly switch, built in ASAP7 for 1.2 GHz at SS (0.63 V, 100 C). Each of its 16 lanes takes one 32-bit routing header a cycle, reads the destination group's entry from its own copy of the routing table, costs two minimal and two non-minimal candidate ports against queue depth, congestion hints and decisions still in flight, and returns an output port, a path class and a virtual channel seven cycles later. The block has two levels: eight identical hardened tiles (`aru_tile`, two lanes each, with their own copy of the load of all 64 ports) and a top (`aru_top`) with the 16 table SRAMs, the load merge and its 896-bit broadcast, an AHB-Lite slave, MBIST and a test access port.

![aru_top, routed](runs/aru_top/aru_top_final.png)

The picture shows the routed top of release 1.4 without its M8 and M9 power straps, with the eight tiles above and below the spine. `runs/aru_tile/aru_tile_spares.png` shows the routed tile with its 25 spare clusters marked.

## Status

Release 1.4 is the commit that carries this README. Its figures come from the release run of commit 599f7a2: `make signoff SIGNOFF_FLAGS=--record` in a clean checkout with the locked limits beside it and an empty `build/`, which took 89 minutes. Both base configurations end SIGNOFF PASS on its layout, `aru_tile` with 27 checks and `aru_top` with 29, with the locked limits checked and the die-area goals met. The run exits 2 for two of the project's own checks, both listed misses: the partial-load power ratio, and the clock insertion inside a tile, 1.5 ps over the tile's budget on a spare flop. The hand-off views (`make handoff`) were built from the same build, with a `MANIFEST` that names 605d2b7, the commit that recorded the run.

RTL freeze: the RTL of release 1.4 is frozen at commit 8c6f352, in which a test reset never starts MBIST; no RTL changed after it, and the release run signed off that RTL. The tile's layout is that of release 1.3, rebuilt from the same sources, and the top is laid out again.

The targets against the measured figures of that run are given below, with release 1.3's figures in parentheses where they differ.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Decisions a cycle, full load | at least 16 | 16 | bench `workload`, tile and top sign-off |
| Header to decision | at most 10 cycles | 7 | bench `workload`, tile and top sign-off |
| Setup at SS, tile | met | +18.4 ps | tile sign-off |
| Hold at FF, tile | met | +11.2 ps | tile sign-off |
| Setup at SS, top | met | +67.1 ps (+74.4 ps) | top sign-off |
| Hold at FF, top | met | +2.9 ps (+6.5 ps) | top sign-off |
| Flat setup and hold, both levels, SS and FF, both modes | met | setup +24.2 ps at SS (+18.3 ps), hold +5.6 ps at FF (+0.5 ps) | own check `flat-timing` |
| SLVT share, both levels | at most 28% | 15.3% of 275,442 cells | own check `slvt-share` |
| Clock insertion, port to any flop or SRAM | at most 650 ps | 447.6 ps (458.3 ps); 221.3 ps to a tile pin (budget 380 ps), 221.5 ps inside a tile (budget 220 ps, missed on a spare flop) | own check `clock-insertion` |
| Skew between the levels | none planned | the top's registers 8.2 ps ahead of the tiles' on average at SS (about 57 ps before) | the top's final report, `runs/aru_top/clock_tree.rst`, section 5 |
| Idle power over full load, standard cells | at most 15% | 13.7% for the block (13.3%), 13.0% for the eight tiles, 13.0% for a tile | own check `power_ratios_*` |
| Partial-load power over full load | at most 40% | 46.3% for the block (106.44 mW full, 49.24 mW partial, 14.62 mW idle), 43.5% for the eight tiles, 43.1% for a tile (miss) | own check `power_ratios_*` |
| SRAM enables only on lookup cycles | always | met in the workload, partial and idle runs | own check `sram_enable_duty` |
| Static IR drop, tile | at most 0.6% | 0.20% VDD, 0.19% VSS | tile sign-off |
| Static IR drop, top | at most 1.8% | 1.57% VDD, 1.60% VSS (1.71%, 1.66%) | top sign-off |
| Static IR drop, both levels | at most 3% at 1.25 times full load | 1.77% VDD, 1.78% VSS at full load (limit 2.4%) | own check `ir-map` |
| A test reset never starts MBIST | never, from any TAP state | no run from any of the 16 start states, at RTL and on the final netlist | bench `tap_reset` (in the sign-off's `mbist_tap`), own check `mbist_tap_netlist` |
| MBIST and TAP on the final netlists | pass | `mbist` from an unknown start and three random starts, `tap_reset` from an unknown start | own check `mbist_tap_netlist` |
| Every chain shifts | pass | 40 chains, 25,177 flops, every bit intact | own check `scan_shift_top` |
| Four-state from reset | no control output unknown | pass for RTL, tile and top | own check `fourstate_*` |
| Spare cells | tile 25 clusters, top at least 30; every register within 15 um (tile) and 30 um (top) | 25 clusters in the tile and 62 at the top; largest distance 11.6 um in the tile and 27.9 um at the top; every input tied and output open | own check `spare-report` |
| Mutants caught | 85% of all, 70% of control | tile 30 of 30 and 20 of 20; top 29 of 30 and 17 of 20 (survivors 25, 90, 92 and 93, clock gate enables that `gate_enables` catches) | tile and top sign-off |
| Equivalence of each level's last netlist with the RTL | proved | proved at both levels, for the synthesized and the routed netlist | `make equivalence-tile`, `equivalence-top` |
| Die | tile at most 5,240 um2, top at most 108,800 um2 | tile 72.31 x 72.36 um (5,232 um2), top 327.4 x 332.1 um (108,730 um2), as in release 1.1 | tile and top sign-off, `goals` |

## Releases

Each release is rebuilt from its commit: check it out in a clean clone, put the locked limits beside it, and run `make signoff SIGNOFF_FLAGS=--record` and then `make handoff`. The releases are listed below.

| Release | Commit | Figures from | Change |
|---|---|---|---|
| 1.0 | c981704 | release run of c981704 | first sign-off of both levels (SIGNOFF PASS) |
| 1.0.1 | e0b1e47 | release run of 62acf79 | `mbist_fault` and the clock gate enable check added, power breakdown corrected; layout of 1.0 |
| 1.1 | f6f5c0a | release run of 33bb3d7 | spare cells at both levels, new layout |
| 1.2 | 0a79c86 | release run of 665d7f5 | vc 3 headers routed as detours, made on the metal layers of release 1.1's tile from spares (`runs/metal_change.rst`); its `make signoff` rebuilds release 1.1's layout and applies the change, and its patches, ECO stage and ECO configurations stand at that commit alone |
| 1.3 | c258522 | release run of 5863102 | vc 3 rule in the sources, new layout of both levels with fresh spares, the margin items of release 1.1 fixed (`runs/aru_top/revision_1_3.rst`), `mbist_fault` with eight MBIST runs |
| 1.4 | this README's commit | release run of 599f7a2 | a test reset never starts MBIST, the top's clock tree balanced to the routed tile, new layout of the top (`runs/aru_top/revision_1_4.rst`) |

## Closed

- A test reset through TMS or `tap_trst_n` from any TAP state starts no MBIST run. The TAP holds Test-Logic-Reset in a flop of its own, which the core sees through a synchronizer, and the core takes a request only after it has seen that reset with the request low since its own reset. The request is set only when Update-DR is left for Run-Test/Idle, and clears as the TAP enters Test-Logic-Reset. The bench run `tap_reset` starts the TAP in each of its 16 states with `MBIST_CTRL` selected and resets it through TMS under traffic; it fails on release 1.3's RTL in the five DR states and passes on the RTL and on the final netlist (`runs/aru_top/revision_1_4.rst`, section 1). The specification (8.3), the interface specification (9.3, 10.1, 10.2), the integration notes (6) and the design review's S2 row state the rule.
- The top's register tree is balanced to the routed tile's own mean insertion at SS (211.9 ps), which the tile's routed views now carry, in place of a fixed 155 ps, the typical corner's figure. The top's registers now sit 8.2 ps ahead of the tiles' on average, against about 57 ps before, and the specification's section 13 gives the layout's figures (`runs/aru_top/clock_tree.rst`, section 5).
- The interface specification, integration notes and hand-off note state the minimum core reset against a slow fabric clock, when a core access judges the core reset flag, how soon a run starts (12 core cycles), a run with its request falling, when a run clears `table_ready`, the cycle in which the depth report must include a decision, the outputs in the first cycle of a fabric reset, and the IDCODE's maker field.
- Both base configurations end SIGNOFF PASS on the new top layout, and every own check passes but the two listed below. Flat hold rose from +0.5 to +5.6 ps and flat setup from +18.3 to +24.2 ps.
- CI passed 23 of 23 steps in 25.5 minutes on 599f7a2, the release run's commit, beside the release run's last checks (`runs/ci_time.rst`); the commits after it change only records and documents.

## Open

- Partial-load power misses 40% at every level (pending rows `power_ratios_block`, `power_ratios_tiles`, `power_ratios_tile`; the design review, section 5).
- Clock insertion inside a tile is 221.5 ps against the tile's budget of 220 ps, on a spare flop behind the spare clock gate (pending row `clock_insertion_in_tile`).
- The top's hold at FF fell from +6.5 to +2.9 ps, on an input from `dep_depth[39]` whose port budget counts from the mean register arrival while its register is clocked 32 ps later (`runs/aru_top/signoff.rst`, section 10). It meets, with less margin than before.
- The top's setup at SS fell from +74.4 to +67.1 ps, since the top's registers are now clocked with the tiles' and the paths into the tiles lose what the paths into the top gain.
- Four top mutants survive the sign-off's draw (25, 90, 92, 93); they are clock gate enables of the tiles' in-flight counts, which `gate_enables` catches by hierarchical name only (`runs/aru_top/signoff.rst`).
- The top's bench runs take 110 s together against the 40 s that the sign-off asks for; `tap_reset` adds about 24 s in the run `mbist_tap`.
- `tap_reset` reaches its start states by walking the TAP over its pins before the core's reset, not by setting the flops' power-up values, and was seen to fail on release 1.3's RTL in the testbench, not on release 1.3's netlist.
- The spare gates are the kit's xp33 and xp5 sizes, which the layout bars from its own repair.
- The flat check's reference for port delays lies about 37 ps after sign-off's, and the scan enables of the core registers and tiles are held to no margin of their own there (`runs/aru_top/scan_enable.rst`, section 5).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `aru_pkg.sv` holds the sizes and field layouts |
| `sim/` | simulation models of the table SRAM and the clock gate |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | layout settings and hook scripts of both levels, the floorplan, stage and hand-off scripts |
| `checks/` | the project's own checks across the hierarchy and on the netlists (`checks/README.rst`) |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface specification, integration notes, design review, hand-off note |
| `runs/` | the run tables and records of the runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; its README gives their versions and which tool runs each step |

## Building and testing

The project needs the installed `signoff` command (the sign-off; only SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator, KLayout, Python 3 with pytest, and the four tools named in `tools/README.rst`. `build/` holds every output and is never committed.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model tests, documents and the checks' bad cases; bench, coverage and mutants at both levels; the clock gate enable check; both levels laid out at full size through the final stage, with the stage checks, sign-off's early check on the placed layout and its layout and constraint checks on the routed one; spare report, floorplan check and equivalence |
| `make signoff` | both levels from RTL to GDS, the whole sign-off of the tile and then of the top, the pictures and every own check; `SIGNOFF_FLAGS=--record` records the figures in `runs/signoff.csv` |
| `make tile-final`, `make top-final` | each level from RTL to GDS and its routed views |
| `make checks-timing`, `make checks-sim` | flat timing, clock insertion, SLVT share and IR maps; scan shift, four-state, MBIST/TAP, SRAM enable duty and power |
| `make spare-report`, `spare-report-bad`, `floorplan-check` | the spares of both levels against their plan, and its failing case; the floorplan and scan check |
| `make equivalence-tile`, `make equivalence-top` | equivalence of each level's last netlist with the RTL |
| `make -f tb/bench.mk bench`, `bench-gates`, `bench-gates-bad` | every bench run, and the clock gate enable check with its failing case |
| `make power-breakdown`, `make cell-counts` | power by unit and group, and placed cells by kind |
| `make handoff` | the hand-off views of both levels in `build/handoff`, with its `MANIFEST` (`doc/handoff.rst`) |
