# Bighornet-ARU

Bighornet-ARU is the adaptive routing unit of a 64-port dragonfly switch, built in ASAP7 for 1.2 GHz at SS (0.63 V, 100 C). Each of its 16 lanes takes one 32-bit routing header a cycle, reads the destination group's entry from its own copy of the routing table, costs two minimal and two non-minimal candidate ports against queue depth, congestion hints and decisions still in flight, and returns an output port, a path class and a virtual channel seven cycles later. The block has two levels: eight identical hardened tiles (`aru_tile`, two lanes each, with their own copy of the load of all 64 ports) and a top (`aru_top`) with the 16 table SRAMs, the load merge and its 896-bit broadcast, an AHB-Lite slave, MBIST and a test access port.

![aru_top, routed](runs/aru_top/aru_top_final.png)

The picture shows the routed top of release 1.3 without its M8 and M9 power straps, with the eight tiles above and below the spine. `runs/aru_tile/aru_tile_spares.png` shows the routed tile with its 25 spare clusters marked.

## Status

Release 1.3 is the commit that carries this README, tagged `v1.3`. Its figures come from the release run of commit 5863102: `make signoff SIGNOFF_FLAGS=--record` in a clean checkout with the locked limits beside it and an empty `build/`, which took 141 minutes. Both base configurations end SIGNOFF PASS on its layout, `aru_tile` with 27 checks and `aru_top` with 29, with the locked limits checked and the die-area goals met. The run exits 2 for two of the project's own checks, both listed misses: the partial-load power ratio, and the clock insertion inside a tile, 1.6 ps over the tile's budget on a spare flop. The hand-off views (`make handoff`) were built from the same build, with a `MANIFEST` that names 50962cd, the commit that recorded the run.

RTL freeze: the RTL of release 1.3 is frozen at commit 55ec375, which took the vc 3 rule of release 1.2 into the lane's choice; no RTL changed after it, and the release run signed off that RTL.

The targets against the measured figures of that run are given below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Decisions a cycle, full load | at least 16 | 16 | bench `workload`, tile and top sign-off |
| Header to decision | at most 10 cycles | 7 | bench `workload`, tile and top sign-off |
| Setup at SS, tile | met | +18.4 ps (release 1.1: +18.3 ps) | tile sign-off |
| Hold at FF, tile | met | +11.2 ps (+9.5 ps) | tile sign-off |
| Setup at SS, top | met | +74.4 ps (+28.3 ps; release 1.0.1: +35.9 ps) | top sign-off |
| Hold at FF, top | met | +6.5 ps (+7.6 ps) | top sign-off |
| Flat setup and hold, both levels, SS and FF, both modes | met | setup +18.3 ps at SS (+3.1 ps), hold +0.5 ps at FF (+7.6 ps) | own check `flat-timing` |
| SLVT share, both levels | at most 28% | 15.2% of 275,629 cells | own check `slvt-share` |
| Clock insertion, port to any flop or SRAM | at most 650 ps | 458.3 ps; 236.7 ps to a tile pin (budget 380 ps), 221.6 ps inside a tile (budget 220 ps, missed on a spare flop) | own check `clock-insertion` |
| Idle power over full load, standard cells | at most 15% | 13.3% for the block, 13.0% for the eight tiles, 12.9% for a tile | own check `power_ratios_*` |
| Partial-load power over full load | at most 40% | 46.0% for the block (106.51 mW full, 49.02 mW partial, 14.14 mW idle), 43.5% for the eight tiles, 43.1% for a tile (miss) | own check `power_ratios_*` |
| SRAM enables only on lookup cycles | always | met in the workload, partial and idle runs | own check `sram_enable_duty` |
| Static IR drop, tile | at most 0.6% | 0.20% VDD, 0.19% VSS | tile sign-off |
| Static IR drop, top | at most 1.8% | 1.71% VDD, 1.66% VSS | top sign-off |
| Static IR drop, both levels | at most 3% at 1.25 times full load | 1.91% VDD, 1.85% VSS at full load (limit 2.4%) | own check `ir-map` |
| MBIST and TAP on the final netlists | pass | pass from an unknown start and three random starts | own check `mbist_tap_netlist` |
| Every chain shifts | pass | 40 chains, 25,175 flops, every bit intact | own check `scan_shift_top` |
| Four-state from reset | no control output unknown | pass for RTL, tile and top | own check `fourstate_*` |
| Spare cells | tile 25 clusters, top at least 30; every register within 15 um (tile) and 30 um (top) | 25 clusters in the tile and 62 at the top; largest distance 11.6 um in the tile and 27.8 um at the top; every input tied and output open | own check `spare-report` |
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
| 1.2 | 0a79c86 | release run of 665d7f5 | vc 3 headers routed as detours, made on the metal layers of release 1.1's tile from spares (`runs/metal_change.rst`); its `make signoff` rebuilds release 1.1's layout and applies the change |
| 1.3 | tag `v1.3` | release run of 5863102 | vc 3 rule in the sources, new layout of both levels with fresh spares, the margin items of release 1.1 fixed (`runs/aru_top/revision_1_3.rst`), `mbist_fault` with eight MBIST runs |

## Closed

- The vc 3 rule stands in the RTL, the model, its cases (`pick_vc3` in all 16 lanes), the bench and the interface specification, which gives the rule of each release. Release 1.2's patches, ECO stage and ECO configurations stand at 0a79c86 alone.
- Both levels laid out again with a fresh set of spares: 25 clusters in the tile and 62 at the top, every top register within 30 um of a cluster (`runs/aru_top/revision_1_3.rst`, section 2).
- The top's setup margin: +74.4 ps against +28.3 ps in release 1.1, after the SRAM clock taps were chosen by arrival and the repair was given 30 ps in hand (same record, sections 3 and 6).
- The top's global-route miss: +37.0 ps on the routes after a second setup repair, and its pending row is gone (same record, sections 4 and 6).
- Flat setup: +18.3 ps against +3.1 ps. The path of release 1.1 from `scan_en` to the AHB slave's registers now stands at +37 ps or more, and the crossing bound on it stays (`runs/aru_top/scan_enable.rst`).
- The tile keeps its margins (+18.4 and +11.2 ps), on release 1.1's outline, which is now fixed in the flow.
- `mbist_fault` runs MBIST eight times, so that every lane's fail flag is shown to follow its own SRAM alone (`runs/mbist_fault.rst`).
- Both base configurations end SIGNOFF PASS, and every own check passes but the two listed below. CI runs sign-off's early check on both placed levels again, and passed 23 of 23 steps in 41.0 minutes on fa1cd2b beside the release run's last stages (`runs/ci_time.rst`); the commits after it change only records and documents.

## Open

- Partial-load power misses 40% at every level (pending rows `power_ratios_block`, `power_ratios_tiles`, `power_ratios_tile`; the design review, section 5).
- Clock insertion inside a tile is 221.6 ps against the tile's budget of 220 ps, on a spare flop behind the spare clock gate (pending row `clock_insertion_in_tile`).
- Flat hold at FF fell from +7.6 to +0.5 ps, on a spare flop at the end of scan chain 32 to `scan_out[32]`, against a reference that the flat check takes 37 ps later than sign-off (`runs/aru_top/revision_1_3.rst`, section 6). Sign-off's own output hold passes.
- The top's drop rose from 1.49% to 1.71% on VDD with the larger repair, against its limit of 1.8%.
- Four top mutants survive the sign-off's draw (25, 90, 92, 93); they are clock gate enables of the tiles' in-flight counts, which `gate_enables` catches by hierarchical name only (`runs/aru_top/signoff.rst`).
- The top's bench runs take about two minutes together against the 40 s that the sign-off asks for; `mbist_fault` now takes 24 s of it.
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
