# Bighornet-ARU

Bighornet-ARU is the adaptive routing unit of a 64-port dragonfly switch, built in ASAP7 for 1.2 GHz at SS (0.63 V, 100 C). Each of its 16 lanes takes one 32-bit routing header a cycle, reads the destination group's entry from its own copy of the routing table, costs two minimal and two non-minimal candidate ports against queue depth, congestion hints and decisions still in flight, and returns an output port, a path class and a virtual channel seven cycles later. The block has two levels: eight identical hardened tiles (`aru_tile`, two lanes each, with their own copy of the load of all 64 ports) and a top (`aru_top`) with the 16 table SRAMs, the load merge and its 896-bit broadcast, an AHB-Lite slave, MBIST and a test access port. `LANES_PER_TILE` is 2.

![aru_tile, routed](runs/aru_tile/aru_tile_final.png)

The picture shows the routed tile's power grid (commit 9d769d8).

## Status

The design is not signed off. Each figure below names its run and the commit of the netlist it came from.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Decisions a cycle, full load | at least 16 | 16.0 | bench `workload`, RTL, 8dbb1de |
| Header to decision | at most 10 cycles | 7 | bench `workload`, RTL, 8dbb1de |
| Setup at SS, tile | met | +10.0 ps (func) | tile sign-off, 9d769d8 |
| Hold at FF, tile | met | +8.6 ps | tile sign-off, 9d769d8 |
| Setup at SS, top | met | +5.9 ps after the clock tree, on estimated wires | top clock tree stage, 24b8114 |
| Hold at FF, top | met | +10.0 ps after the clock tree, on estimated wires; not yet routed | top clock tree stage, 24b8114 |
| SLVT share, both levels | at most 28% | 20.1% (placed top, routed tile) | own check `slvt-share`, 578f05b |
| Clock insertion, port to any flop or SRAM | at most 650 ps | 406.7 ps (trial tree on the placed top, estimate); the designed tree gives 221 ps to the tile pins and 392 to 419 ps to the SRAMs | own check `clock-insertion`, 578f05b; top clock tree stage, 24b8114 |
| Idle and partial power over full load | at most 15% and 40% | idle 12.7%, partial 48.7% (miss), synthesized top with the eight routed tiles | own check `power_ratios_block`, a8bf1c1 |
| SRAM enables only on lookup cycles | always | met: 23,680, 5,912 and 0 lookups, each with its enable and no other | own check `sram_enable_duty`, synthesized top, 784a309 |
| Static IR drop, tile | at most 0.6% | 0.22% | tile sign-off, 9d769d8 |
| Static IR drop, top | at most 1.8% | not yet measured | |
| Cells | about 290,000 placed | 26,696 a tile after routing (9d769d8), 49,375 at the top after its clock tree (24b8114): 262,943 | layout runs |

The synthesized tile has 22,413 cells (2,167 flops), the synthesized top 27,128 of its own (7,664 flops). Two lanes a tile give the 16 lanes and 16 SRAMs of the specification; one lane gave 13,800 cells a tile and three 33,600 in trial synthesis, with three lanes missing T3 timing.

Closed: the specification and interface specification, the reference model and its cases, the RTL of both levels, the testbench (11 runs pass on the RTL in Verilator and in the four-state simulator; mutants pass at both levels, 26 of 30 at the top), constraints by level and mode, both levels through placement at 833 ps, the tile through scan, clock tree, routing and GDS, equivalence of the tile's routed and the top's placed netlists with the RTL, and the scan shift of the tile's four chains. The tile's last whole sign-off (layout of 9d769d8) ended OPEN on gatesim alone, which the RTL fix of 73316c7 mends (`signoff --only gatesim` then passes); the whole run was not repeated.

Open: partial-load power is 48.7% of full load against 40%, because the load copies and their clock keep most of their power while depth and hint reports arrive every cycle; the top's routing, GDS and whole sign-off (its scan chains and clock trunk are built); flat timing, clock insertion and IR maps on the routed top; the scan shift, MBIST and TAP simulations of the final top netlist; coverage in CI; RTL freeze. Every open item stands in `signoff/pending` with its figure and cause.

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
| `doc/` | specification, interface specification, integration notes, design review |
| `runs/` | the run table and records of the runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; its README gives their versions and which tool runs each step |

## Building and testing

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator, KLayout, Python 3 with pytest, and the four tools named in `tools/README.rst`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model tests, the bench and mutants under the sign-off command at both levels, the layout of both levels at full size, the early sign-off, the floorplan, stage and equivalence checks |
| `make tile-final` | the tile from RTL to GDS and its routed views |
| `make top-place` | the top through placement |
| `make -f tb/bench.mk bench` | every bench run in Verilator |
| `make eqcheck-tile`, `make eqcheck-top` | equivalence of each level's last netlist with the RTL |

`build/` holds every output and is never committed.
