==============================
Leakage recovery after routing
==============================

1 Cause
=======

The power check of the layouts before this change gave 111.63 mW at full
load, 53.43 mW partial and 19.25 mW idle, so idle stood at 17.2% of full
load against the limit of 15%. Leakage at SS is about 7.6 mW of the idle
figure and the same in every workload, so it is the part of idle power
that activity does not move. Both levels had come out of routing with
SLVT and LVT cells on paths with 100 ps of slack and more.

2 Change
========

A stage of its own (``make tile-leakage``, ``make top-leakage``) now runs
``flow/leakage_recovery.tcl`` on the detail-routed database of each level,
and the final stage takes its database in place of the routed one. The
three flavors of a cell share footprint and pins, so the routing stands as
it is and only the final DEF, netlist, SPEF, GDS and views change.

The stage extracts the layout, reads the level's own constraints with 5%
OCV, and times setup at SS (corner WC) and hold at FF (corner BC). Cells
are tried from the largest slack down, in batches of 1,000, 200 and 40:
SLVT and LVT to RVT first, then the SLVT cells that RVT refused to LVT.
After each batch the design is timed again and a swap is undone where any
path through the cell is left below the threshold, or where an end that
was below the threshold loses more than 0.1 ps. The thresholds are the
present worst slack plus 10 ps for setup, and plus 6 ps (tile) or 5 ps
(top) for hold. Clock buffers and inverters, clock gates, flops and every
other cell with a pin on a clock net keep their flavor, so that clock
insertion and skew do not move.

3 Results
=========

The figures below come from ``5_4_leakage.rpt`` of each level, built at
commit 6986eb8 with ``make tile-final THREADS=4`` and
``make top-final THREADS=4``. Leakage is the leakage column of
``report_power`` at SS. The top's figures include neither the tiles (they
stand in it as timing views) nor the 2.06 mW of its SRAM macros. The top
was rebuilt on the swapped tile's views before its own swap, so its
"before" column is that rebuilt top.

==========================  ==========  ==========  ==========  ==========
Figure                      Tile        Tile        Top         Top
                            before      after       before      after
==========================  ==========  ==========  ==========  ==========
Leakage at SS (mW)          0.564       0.455       1.40        0.44
Setup WNS at SS (ps)        +15.2       +15.2       +37.8       +38.2
Setup TNS at SS (ps)        0.0         0.0         0.0         0.0
Hold WNS at FF (ps)         +8.87       +8.87       +9.05       +9.01
SLVT cells                  6,472       4,765       10,662      1,842
LVT cells                   9,534       6,179       8,458       6,203
RVT cells                   11,194      16,256      33,088      44,163
SLVT share                  23.8%       17.5%       20.4%       3.5%
Swaps kept                              5,959                   13,862
Stage run time (min)                    1.6                     1.1
==========================  ==========  ==========  ==========  ==========

With eight tiles, the block's standard-cell leakage at SS falls from
5.91 mW to 4.08 mW (31%). On the tile, 1,313 cells stayed as clock cells,
and the flops and clock tree hold 0.114 mW that the stage never touches.
Where a cell's paths had less than about 50 ps of setup slack, fewer than
one swap to RVT in ten was kept against the tile's threshold of 25.2 ps
(``5_4_leakage_batches.rpt``).

Sign-off's slack check of the swapped tile (``signoff run
signoff/aru_tile.toml --only slack``, commit 6986eb8) passed all 30 items:

::

  setup/func/SS   0.017059 ns, bcast[519] to u_load_copy.g_group[12].u_gate.u_icg/ENA
  hold/func/FF    0.008114 ns, g_lane[0].u_lane.t3_b_wins[8]$_DFF_P_/QN to
                  u_load_copy.g_group[15].g_port[3].depth[1]$_SDFF_PP0_/SI

These equal sign-off's +17.1 ps and +8.1 ps of the tile before the swap.
The stage reads setup 1.9 ps lower than sign-off and hold 0.8 ps higher,
both well inside the margins. The same check of the swapped top, with the
tiles by their views, passed all 36 items at +44.1 ps of setup at SS and
+8.2 ps of hold at FF, where the stage read +38.2 ps and +9.0 ps. Before
this change, on the tile's earlier views, sign-off had read the top at
+31.9 ps and +6.6 ps.

Equivalence of the swapped tile's netlist with the RTL passed
(``make eqcheck-tile``, 27 s for the layout netlist, 3 minutes in all).

4 Not checked
=============

The power check was not run again, so the new idle ratio is not measured.
A swap saves only leakage, which is about 40% of idle power. If the
check's leakage falls by the same 31%, idle comes to about 16.9 mW of
109.3 mW, or 15.5%, which is still over the limit. This is an estimate. The whole sign-off, equivalence of the top, the top's flat timing, clock
insertion and the SLVT check across levels were not run on the new
layouts. The stage times
the functional mode only, and the shift mode was seen only in the tile's
slack check. The stage's own guards (rising slew or capacitance faults,
lost slack) never fired and were not shown to fire on a bad input.
