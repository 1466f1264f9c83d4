====================================
Power breakdown of the routed block
====================================

1 Run
=====

The breakdown measures the release layout, built from a clean clone of main
at commit c981704 with ``make signoff SIGNOFF_FLAGS=--record``. Its routed
netlists have the sha256 prefixes 09ef27c32a49b58a (top) and
992c261d8624a242 (tile), and its parasitics a428bbaa8a8bafb6 (tile) and
69ace69da835f63a (top), the same files that the checks' own results name.
The activity is that of ``make check-power`` in the same build: seed 3, a
playback window of 1,500 cycles at 1.2 GHz, and power at SS with the
extracted parasitics of both levels. ``make power-breakdown THREADS=4`` ran
on that build afterwards in 3 minutes 13 seconds, with 1.3 GB at its peak.

The power check of the release build gave, for the block, tile 0 and the
eight tiles::

  idle 13.3% of full load (limit 15%)
  partial 46.0% of full load at 25.0% of its lookups (limit 40%)
  header-independent share 28.0% of full load, by a straight line through the partial and full-load runs
  FAIL power_ratios_block: partial 46.0% > 40% of full load (102.16 mW)
  idle 12.8% of full load (limit 15%)
  partial 42.8% of full load at 25.0% of its lookups (limit 40%)
  header-independent share 23.8% of full load, by a straight line through the partial and full-load runs
  FAIL power_ratios_tile: partial 42.8% > 40% of full load (8.47 mW)
  idle 12.9% of full load (limit 15%)
  partial 43.2% of full load at 25.0% of its lookups (limit 40%)
  header-independent share 24.4% of full load, by a straight line through the partial and full-load runs
  FAIL power_ratios_tiles: partial 43.2% > 40% of full load (67.68 mW)
  PASS sram_enable_duty: every SRAM enabled exactly in its lane's lookup cycles in workload, partial, idle

The breakdown passed, and its bad case, the full-load block run without its
clock buffers, failed as it must::

  power_breakdown_cut: the check fails its bad case, as it must
  PASS power_breakdown: every scope's rows sum to the power check within 0.5% in every workload

2 Method
========

Each power run of the check is repeated with the same libraries, netlists,
parasitics and window activity, and the power of every leaf cell is
written: internal, switching and leakage. The switching power of a net is
charged to the cell that drives it, as the power engine does. Every cell of
the netlists is then placed in one unit and one group from the netlist
alone. The rules are applied in this order:

1. A register, clock gate or other cell whose name keeps its hierarchy goes
   to the unit of that name (``u_load_merge.g_state_port`` is the port
   state, ``g_lane[1].u_lane.t3_*`` and ``u_t3_gate`` are lane 1 T3, and so
   on). Synthesis keeps such names on every register and clock gate.
2. The clock tree is traced from ``core_clk``, ``fab_clk`` and ``tap_tck``.
   A buffer ahead of every gate belongs to the trunk of its level (the top's
   core clock trunk, the tile's ungated clock tree) or, for the fabric and
   test clocks, to the AHB-Lite slave and the TAP. A buffer behind a gate
   goes to the unit of that gate.
3. At the top, a buffer or inverter whose output reaches a tile's ``bcast``
   pin is a broadcast repeater. It is a port-state repeater when most of
   what it reaches lies in ``bcast[639:0]`` and a slot repeater otherwise.
4. Any other cell goes forward. The loads of its output that end a path
   (register data pins, gate enables, output ports, SRAM pins, tile pins)
   count one each for their unit, a load of logic passes on its own shares,
   and the cell takes the unit with the largest share. Logic that reaches
   the port state registers is listed as the merge. Scan inputs and scan
   enables count as the scan unit, so hold buffers on the chains are found
   there.
5. A tie between the same stage of a tile's two lanes is kept as logic
   shared by the lanes (mostly the port costs that both lanes gather from).
   Any other tie goes to the unit listed first.
6. A cell that reaches nothing is unassigned.

Since the layout of 6f2997e the top's retire line and update bits sit behind
clock gates of their own (``u_load_merge.g_line[*]`` and
``u_load_merge.g_update[*]``). Rule 1 does not know these names, so their
272 valid bits, 64 update flags and 24 gates, with the branches and logic
that end only at them, make up the unassigned row of the top (1,675 cells,
1.05 mW of H). Most of it belongs to the retire line and the port state,
whose own rows are low by as much.

A cell is in a group by its kind: the clock tree ahead of the gates, the
clock gates (ICG cells), the clock branches behind them, the fabric and
test clock networks, registers (flops, with their clock pins' internal
power) and combinational logic. Leakage is split by the threshold suffix of
the cell name. H is found for every row as the check finds it for the
total, from the partial and full-load runs, with the partial run's share of
the lookups (0.2497).

3 Tables
========

The tables below are written by ``make power-breakdown`` into
``build/checks/power_breakdown/tables.rst`` and are copied here unchanged
from the run of section 1.

Generated by ``make power-breakdown``. Power is in mW at SS over the playback window. H is the
header-independent power (P - r F) / (1 - r), with r = 0.2497 the partial run's share of the
full-load lookups, and its share is H over the block's full-load standard-cell power
(102.16 mW).

Power by unit of the whole block is listed below.

============================================== ======= ========= ========= ========= ========= =======
Unit                                             cells      full   partial      idle         H   share
============================================== ======= ========= ========= ========= ========= =======
front end and header registers                    3830     4.661     1.453     0.127     0.386    0.4%
table SRAM wrappers (standard cells)              2374     1.047     0.322     0.046     0.081    0.1%
decision ports                                    1802     2.899     0.924     0.077     0.267    0.3%
depth and hint input registers                     924     1.013     1.016     0.174     1.017    1.0%
merge logic                                       5447     1.176     1.180     0.196     1.182    1.2%
port state registers                               644     0.348     0.348     0.145     0.347    0.3%
retire line and new slots                         4177     4.854     1.554     0.203     0.456    0.4%
broadcast repeaters, port state                   8304     2.814     2.791     0.437     2.784    2.7%
broadcast repeaters, new and retire slots         3311     7.457     2.710     0.029     1.130    1.1%
core registers                                    3051     0.995     0.313     0.085     0.086    0.1%
counters                                          9519     1.847     0.654     0.197     0.257    0.3%
AHB-Lite slave                                     684     0.045     0.045     0.045     0.045    0.0%
MBIST                                             1335     1.107     0.296     0.032     0.027    0.0%
TAP                                                292     0.009     0.009     0.009     0.009    0.0%
reset tree and tile straps                          42     0.004     0.004     0.004     0.004    0.0%
scan chains and enable                            3009     0.342     0.121     0.017     0.047    0.0%
core clock trunk                                   273     2.903     2.903     2.903     2.903    2.8%
tiles: pin registers                               128     0.038     0.038     0.038     0.038    0.0%
tiles: weights                                    1000     0.213     0.210     0.210     0.210    0.2%
tiles: load copy                                 29032    12.559     7.466     1.862     5.771    5.6%
tiles: in-flight counts                          89504    19.814     8.122     2.374     4.231    4.1%
tiles: lane 0 T1                                  2288     2.154     0.602     0.045     0.086    0.1%
tiles: lane 0 T2                                 24992     5.813     2.061     0.429     0.812    0.8%
tiles: lane 0 T3                                 12832     6.184     1.846     0.161     0.402    0.4%
tiles: lane 0 T4                                  2888     1.646     0.611     0.099     0.266    0.3%
tiles: lane 1 T1                                  2288     2.156     0.598     0.046     0.079    0.1%
tiles: lane 1 T2                                 24928     5.646     2.008     0.421     0.797    0.8%
tiles: lane 1 T3                                 12816     6.179     1.823     0.169     0.374    0.4%
tiles: lane 1 T4                                  2864     1.549     0.600     0.104     0.284    0.3%
tiles: both lanes T2, shared logic                7072     0.758     0.495     0.122     0.407    0.4%
tiles: both lanes T3, shared logic                  80     0.001     0.001     0.001     0.001    0.0%
tiles: scan chains and enable                     3288     0.555     0.250     0.037     0.149    0.1%
tiles: clock tree, ungated                         400     2.606     2.606     2.606     2.606    2.6%
unassigned                                        1675     0.765     0.981     0.097     1.053    1.0%
tiles: unassigned                                    0     0.000     0.000     0.000     0.000    0.0%
sum of the rows                                 267093   102.157    46.961    13.548    28.595   28.0%
============================================== ======= ========= ========= ========= ========= =======

Power by group of the whole block is listed below. The group rows hold internal and switching power, the leakage rows all leakage, so every cell is counted once in each.

============================================== ======= ========= ========= ========= ========= =======
Group                                            cells      full   partial      idle         H   share
============================================== ======= ========= ========= ========= ========= =======
clock tree before the gates                        673     5.493     5.493     5.493     5.493    5.4%
clock gates                                       2034     4.823     3.053     0.914     2.464    2.4%
clock branches after the gates                    3720     9.380     3.791     0.163     1.931    1.9%
fabric and test clock networks                      66     0.037     0.037     0.037     0.037    0.0%
registers                                        25000    28.595    10.345     1.214     4.272    4.2%
combinational logic                             235600    49.878    20.024     0.915    10.091    9.9%
leakage, RVT                                    177891     0.322     0.332     0.387     0.335    0.3%
leakage, LVT                                     51668     0.662     0.708     0.837     0.723    0.7%
leakage, SLVT                                    37534     2.967     3.178     3.589     3.249    3.2%
sum of the rows                                 267093   102.157    46.961    13.548    28.595   28.0%
============================================== ======= ========= ========= ========= ========= =======

The rules that placed the cells of the whole block are listed below.

============================================== ======= ========= ========= ========= ========= =======
Rule                                             cells      full   partial      idle         H   share
============================================== ======= ========= ========= ========= ========= =======
named                                            26680    33.746    13.621     3.083     6.925    6.8%
clock tree before the gates                        711     5.545     5.545     5.545     5.545    5.4%
clock branch of a named gate                      3737     9.435     3.864     0.277     2.010    2.0%
repeater to a broadcast pin                      11615    10.271     5.501     0.466     3.914    3.8%
forward, one unit                               199153    37.042    15.068     3.668     7.757    7.6%
forward, largest share                           15479     3.447     1.540     0.276     0.905    0.9%
forward, tie between the lanes                    7152     0.759     0.496     0.123     0.408    0.4%
forward, tie by row order                          891     1.147     0.346     0.013     0.079    0.1%
unassigned                                        1675     0.765     0.981     0.097     1.053    1.0%
sum of the rows                                 267093   102.157    46.961    13.548    28.595   28.0%
============================================== ======= ========= ========= ========= ========= =======

Parts of the rows above, for the whole block, are listed below (not summed).

============================================== ======= ========= ========= ========= ========= =======
Part                                             cells      full   partial      idle         H   share
============================================== ======= ========= ========= ========= ========= =======
broadcast source registers, switching              896     0.894     0.537     0.103     0.418    0.4%
top clock cells that drive SRAM clock pins          16     0.291     0.291     0.291     0.291    0.3%
top clock cells that drive tile clock pins           8     0.097     0.097     0.097     0.097    0.1%
============================================== ======= ========= ========= ========= ========= =======

The header-independent power H of each unit of the whole block is split by group below, in mW. The fabric and test clock networks are left out of the columns but kept in the total.

============================================== ========= ========= ========= ========= ========= ========= =========
Unit                                                tree     gates  branches registers     logic   leakage         H
============================================== ========= ========= ========= ========= ========= ========= =========
front end and header registers                     0.000     0.062     0.002     0.118     0.178     0.025     0.386
table SRAM wrappers (standard cells)               0.000     0.000     0.000     0.000     0.036     0.045     0.081
decision ports                                     0.000     0.029     0.001     0.049     0.158     0.031     0.267
depth and hint input registers                     0.000     0.065     0.129     0.404     0.414     0.005     1.017
merge logic                                        0.000     0.000     0.000     0.000     1.170     0.012     1.182
port state registers                               0.000     0.136     0.002     0.163     0.000     0.046     0.347
retire line and new slots                          0.000     0.267     0.000     0.059     0.083     0.046     0.456
broadcast repeaters, port state                    0.000     0.000     0.000     0.000     2.742     0.042     2.784
broadcast repeaters, new and retire slots          0.000     0.000     0.000     0.000     1.115     0.015     1.130
core registers                                     0.000     0.005     0.000     0.053     0.003     0.025     0.086
counters                                           0.000     0.075    -0.004     0.066     0.041     0.080     0.257
AHB-Lite slave                                     0.000     0.000     0.000     0.006     0.000     0.006     0.045
MBIST                                              0.000     0.003     0.000     0.016    -0.001     0.009     0.027
TAP                                                0.000     0.000     0.000     0.003     0.000     0.002     0.009
reset tree and tile straps                         0.000     0.000     0.000     0.004     0.000     0.000     0.004
scan chains and enable                             0.000     0.000     0.000     0.000     0.035     0.012     0.047
core clock trunk                                   2.895     0.000     0.000     0.000     0.000     0.008     2.903
tiles: pin registers                               0.000     0.000     0.000     0.038     0.000     0.001     0.038
tiles: weights                                     0.000     0.004     0.000     0.182     0.000     0.024     0.210
tiles: load copy                                   0.000     1.038     0.983     1.889     1.249     0.611     5.771
tiles: in-flight counts                            0.000     0.514     0.797     0.194     0.669     2.058     4.231
tiles: lane 0 T1                                   0.000     0.011     0.000     0.033     0.014     0.027     0.086
tiles: lane 0 T2                                   0.000     0.011     0.001     0.041     0.432     0.328     0.812
tiles: lane 0 T3                                   0.000     0.011     0.001     0.065     0.202     0.124     0.402
tiles: lane 0 T4                                   0.000     0.010     0.000     0.041     0.159     0.056     0.266
tiles: lane 1 T1                                   0.000     0.011    -0.000     0.029     0.011     0.029     0.079
tiles: lane 1 T2                                   0.000     0.012    -0.001     0.037     0.430     0.319     0.797
tiles: lane 1 T3                                   0.000     0.012    -0.001     0.057     0.179     0.127     0.374
tiles: lane 1 T4                                   0.000     0.010    -0.000     0.064     0.155     0.056     0.284
tiles: both lanes T2, shared logic                 0.000     0.000     0.000     0.000     0.328     0.079     0.407
tiles: both lanes T3, shared logic                 0.000     0.000     0.000     0.000     0.000     0.001     0.001
tiles: scan chains and enable                      0.000     0.000     0.000     0.000     0.115     0.034     0.149
tiles: clock tree, ungated                         2.598     0.000     0.000     0.000     0.000     0.008     2.606
unassigned                                         0.000     0.180     0.021     0.661     0.175     0.016     1.053
============================================== ========= ========= ========= ========= ========= ========= =========

The rows of the whole block are compared with the power check below.

========= ========== ========== ======== ========== ========== ======== =======
workload        rows      check     diff  leak rows leak check     diff verdict
========= ========== ========== ======== ========== ========== ======== =======
workload     102.157    102.157  -0.000%      3.951      3.951  -0.000%      ok
partial       46.961     46.961  +0.000%      4.218      4.218  -0.000%      ok
idle          13.548     13.548  +0.000%      4.812      4.812  +0.000%      ok
========= ========== ========== ======== ========== ========== ======== =======

Power by unit of tile 0 is listed below.

============================================== ======= ========= ========= ========= ========= =======
Unit                                             cells      full   partial      idle         H   share
============================================== ======= ========= ========= ========= ========= =======
pin registers                                       16     0.005     0.005     0.005     0.005    0.0%
weights                                            125     0.027     0.026     0.026     0.026    0.0%
load copy                                         3629     1.573     0.934     0.233     0.722    0.7%
in-flight counts                                 11188     2.484     1.018     0.297     0.530    0.5%
lane 0 T1                                          286     0.271     0.072     0.006     0.006    0.0%
lane 0 T2                                         3124     0.725     0.252     0.053     0.094    0.1%
lane 0 T3                                         1604     0.772     0.221     0.015     0.038    0.0%
lane 0 T4                                          361     0.193     0.070     0.012     0.029    0.0%
lane 1 T1                                          286     0.269     0.072     0.006     0.007    0.0%
lane 1 T2                                         3116     0.706     0.246     0.054     0.093    0.1%
lane 1 T3                                         1602     0.773     0.220     0.022     0.036    0.0%
lane 1 T4                                          358     0.181     0.068     0.013     0.031    0.0%
both lanes T2, shared logic                        884     0.095     0.062     0.015     0.051    0.0%
both lanes T3, shared logic                         10     0.000     0.000     0.000     0.000    0.0%
scan chains and enable                             411     0.068     0.031     0.005     0.018    0.0%
clock tree, ungated                                 50     0.326     0.326     0.326     0.326    0.3%
unassigned                                           0     0.000     0.000     0.000     0.000    0.0%
sum of the rows                                  27050     8.466     3.625     1.087     2.014    2.0%
============================================== ======= ========= ========= ========= ========= =======

Power by group of tile 0 is listed below. The group rows hold internal and switching power, the leakage rows all leakage, so every cell is counted once in each.

============================================== ======= ========= ========= ========= ========= =======
Group                                            cells      full   partial      idle         H   share
============================================== ======= ========= ========= ========= ========= =======
clock tree before the gates                         50     0.325     0.325     0.325     0.325    0.3%
clock gates                                        193     0.352     0.241     0.063     0.205    0.2%
clock branches after the gates                     398     1.054     0.425     0.018     0.216    0.2%
registers                                         2167     2.570     0.878     0.110     0.315    0.3%
combinational logic                              24242     3.725     1.282     0.032     0.469    0.5%
leakage, RVT                                     16640     0.027     0.028     0.031     0.028    0.0%
leakage, LVT                                      5937     0.071     0.076     0.089     0.078    0.1%
leakage, SLVT                                     4473     0.344     0.370     0.419     0.379    0.4%
sum of the rows                                  27050     8.466     3.625     1.087     2.014    2.0%
============================================== ======= ========= ========= ========= ========= =======

The rules that placed the cells of tile 0 are listed below.

============================================== ======= ========= ========= ========= ========= =======
Rule                                             cells      full   partial      idle         H   share
============================================== ======= ========= ========= ========= ========= =======
named                                             2360     3.023     1.225     0.279     0.627    0.6%
clock tree before the gates                         50     0.326     0.326     0.326     0.326    0.3%
clock branch of a named gate                       398     1.062     0.435     0.031     0.226    0.2%
forward, one unit                                21479     3.651     1.422     0.402     0.681    0.7%
forward, largest share                            1844     0.283     0.148     0.032     0.103    0.1%
forward, tie between the lanes                     894     0.095     0.062     0.015     0.051    0.0%
forward, tie by row order                           25     0.027     0.007     0.001     0.001    0.0%
unassigned                                           0     0.000     0.000     0.000     0.000    0.0%
sum of the rows                                  27050     8.466     3.625     1.087     2.014    2.0%
============================================== ======= ========= ========= ========= ========= =======

The header-independent power H of each unit of tile 0 is split by group below, in mW. The fabric and test clock networks are left out of the columns but kept in the total.

============================================== ========= ========= ========= ========= ========= ========= =========
Unit                                                tree     gates  branches registers     logic   leakage         H
============================================== ========= ========= ========= ========= ========= ========= =========
pin registers                                      0.000     0.000     0.000     0.005     0.000     0.000     0.005
weights                                            0.000     0.000     0.000     0.023     0.000     0.003     0.026
load copy                                          0.000     0.130     0.123     0.237     0.156     0.076     0.722
in-flight counts                                   0.000     0.064     0.100     0.025     0.084     0.257     0.530
lane 0 T1                                          0.000     0.001    -0.001     0.002     0.000     0.003     0.006
lane 0 T2                                          0.000     0.001    -0.001     0.002     0.051     0.041     0.094
lane 0 T3                                          0.000     0.001    -0.002     0.003     0.020     0.015     0.038
lane 0 T4                                          0.000     0.001    -0.000     0.004     0.017     0.007     0.029
lane 1 T1                                          0.000     0.001    -0.000     0.002     0.001     0.004     0.007
lane 1 T2                                          0.000     0.001    -0.001     0.003     0.051     0.040     0.093
lane 1 T3                                          0.000     0.001    -0.001     0.003     0.018     0.016     0.036
lane 1 T4                                          0.000     0.001    -0.000     0.007     0.016     0.007     0.031
both lanes T2, shared logic                        0.000     0.000     0.000     0.000     0.041     0.010     0.051
both lanes T3, shared logic                        0.000     0.000     0.000     0.000     0.000     0.000     0.000
scan chains and enable                             0.000     0.000     0.000     0.000     0.014     0.004     0.018
clock tree, ungated                                0.325     0.000     0.000     0.000     0.000     0.001     0.326
============================================== ========= ========= ========= ========= ========= ========= =========

The rows of tile 0 are compared with the power check below.

========= ========== ========== ======== ========== ========== ======== =======
workload        rows      check     diff  leak rows leak check     diff verdict
========= ========== ========== ======== ========== ========== ======== =======
workload       8.466      8.466  -0.000%      0.442      0.442  -0.000%      ok
partial        3.625      3.625  -0.000%      0.474      0.474  +0.000%      ok
idle           1.087      1.087  -0.000%      0.539      0.539  +0.000%      ok
========= ========== ========== ======== ========== ========== ======== =======

Power by unit of the sum of the 8 tiles is listed below.

============================================== ======= ========= ========= ========= ========= =======
Unit                                             cells      full   partial      idle         H   share
============================================== ======= ========= ========= ========= ========= =======
pin registers                                      128     0.038     0.038     0.038     0.038    0.0%
weights                                           1000     0.213     0.210     0.210     0.210    0.2%
load copy                                        29032    12.575     7.468     1.861     5.768    5.6%
in-flight counts                                 89504    19.814     8.122     2.374     4.231    4.1%
lane 0 T1                                         2288     2.160     0.604     0.045     0.086    0.1%
lane 0 T2                                        24992     5.813     2.061     0.429     0.812    0.8%
lane 0 T3                                        12832     6.184     1.846     0.161     0.402    0.4%
lane 0 T4                                         2888     1.546     0.579     0.099     0.258    0.3%
lane 1 T1                                         2288     2.162     0.599     0.046     0.079    0.1%
lane 1 T2                                        24928     5.646     2.008     0.421     0.797    0.8%
lane 1 T3                                        12816     6.179     1.823     0.169     0.374    0.4%
lane 1 T4                                         2864     1.445     0.567     0.104     0.274    0.3%
both lanes T2, shared logic                       7072     0.758     0.495     0.122     0.407    0.4%
both lanes T3, shared logic                         80     0.001     0.001     0.001     0.001    0.0%
scan chains and enable                            3288     0.542     0.247     0.037     0.148    0.1%
clock tree, ungated                                400     2.606     2.606     2.606     2.606    2.6%
unassigned                                           0     0.000     0.000     0.000     0.000    0.0%
sum of the rows                                 216400    67.683    29.273     8.723    16.492   16.1%
============================================== ======= ========= ========= ========= ========= =======

Power by group of the sum of the 8 tiles is listed below. The group rows hold internal and switching power, the leakage rows all leakage, so every cell is counted once in each.

============================================== ======= ========= ========= ========= ========= =======
Group                                            cells      full   partial      idle         H   share
============================================== ======= ========= ========= ========= ========= =======
clock tree before the gates                        400     2.597     2.597     2.597     2.597    2.5%
clock gates                                       1544     2.815     1.934     0.505     1.641    1.6%
clock branches after the gates                    3184     8.428     3.441     0.147     1.781    1.7%
registers                                        17336    20.565     7.137     0.876     2.669    2.6%
combinational logic                             193936    29.741    10.368     0.257     3.923    3.8%
leakage, RVT                                    133120     0.214     0.223     0.253     0.226    0.2%
leakage, LVT                                     47496     0.569     0.611     0.726     0.626    0.6%
leakage, SLVT                                    35784     2.753     2.961     3.362     3.030    3.0%
sum of the rows                                 216400    67.683    29.273     8.723    16.492   16.1%
============================================== ======= ========= ========= ========= ========= =======

The rules that placed the cells of the sum of the 8 tiles are listed below.

============================================== ======= ========= ========= ========= ========= =======
Rule                                             cells      full   partial      idle         H   share
============================================== ======= ========= ========= ========= ========= =======
named                                            18880    24.191     9.918     2.232     5.169    5.1%
clock tree before the gates                        400     2.606     2.606     2.606     2.606    2.6%
clock branch of a named gate                      3184     8.494     3.522     0.247     1.868    1.8%
forward, one unit                               171832    29.154    11.483     3.251     5.603    5.5%
forward, largest share                           14752     2.262     1.188     0.256     0.831    0.8%
forward, tie between the lanes                    7152     0.759     0.496     0.123     0.408    0.4%
forward, tie by row order                          200     0.217     0.060     0.009     0.007    0.0%
unassigned                                           0     0.000     0.000     0.000     0.000    0.0%
sum of the rows                                 216400    67.683    29.273     8.723    16.492   16.1%
============================================== ======= ========= ========= ========= ========= =======

The header-independent power H of each unit of the sum of the 8 tiles is split by group below, in mW. The fabric and test clock networks are left out of the columns but kept in the total.

============================================== ========= ========= ========= ========= ========= ========= =========
Unit                                                tree     gates  branches registers     logic   leakage         H
============================================== ========= ========= ========= ========= ========= ========= =========
pin registers                                      0.000     0.000     0.000     0.038     0.000     0.001     0.038
weights                                            0.000     0.004     0.000     0.182     0.000     0.024     0.210
load copy                                          0.000     1.038     0.983     1.889     1.246     0.611     5.768
in-flight counts                                   0.000     0.513     0.797     0.194     0.669     2.058     4.231
lane 0 T1                                          0.000     0.011     0.000     0.033     0.014     0.027     0.086
lane 0 T2                                          0.000     0.011     0.001     0.041     0.432     0.328     0.812
lane 0 T3                                          0.000     0.011     0.001     0.065     0.202     0.124     0.402
lane 0 T4                                          0.000     0.010     0.000     0.041     0.151     0.056     0.258
lane 1 T1                                          0.000     0.011    -0.000     0.029     0.011     0.029     0.079
lane 1 T2                                          0.000     0.012    -0.001     0.037     0.430     0.319     0.797
lane 1 T3                                          0.000     0.012    -0.001     0.057     0.179     0.127     0.374
lane 1 T4                                          0.000     0.010    -0.000     0.064     0.145     0.056     0.274
both lanes T2, shared logic                        0.000     0.000     0.000     0.000     0.328     0.079     0.407
both lanes T3, shared logic                        0.000     0.000     0.000     0.000     0.000     0.001     0.001
scan chains and enable                             0.000     0.000     0.000     0.000     0.114     0.034     0.148
clock tree, ungated                                2.597     0.000     0.000     0.000     0.000     0.008     2.606
============================================== ========= ========= ========= ========= ========= ========= =========

The rows of the sum of the 8 tiles are compared with the power check below.

========= ========== ========== ======== ========== ========== ======== =======
workload        rows      check     diff  leak rows leak check     diff verdict
========= ========== ========== ======== ========== ========== ======== =======
workload      67.683     67.683  +0.000%      3.536      3.536  -0.000%      ok
partial       29.273     29.273  -0.000%      3.795      3.795  +0.000%      ok
idle           8.723      8.723  +0.000%      4.342      4.342  -0.000%      ok
========= ========== ========== ======== ========== ========== ======== =======

The five units of the whole block with the largest header-independent power are listed below.

============================================== ========= =======
Unit                                                   H   share
============================================== ========= =======
tiles: load copy                                   5.771    5.6%
tiles: in-flight counts                            4.231    4.1%
core clock trunk                                   2.903    2.8%
broadcast repeaters, port state                    2.784    2.7%
tiles: clock tree, ungated                         2.606    2.6%
============================================== ========= =======

The top's clock has 311 cells before its gates and 558 after them, with 496 gates and 251 ungated registers. The tile's clock has 50 cells before its gates and 398 after them, with 193 gates and 63 ungated registers.

4 Against the layout of 6f2997e
===============================

The header-independent power H of each unit of the block is compared below
with the previous breakdown, which measured the layout of 6f2997e built at
d8b74d9 (netlists a747f0808a9f1b21 and c87af52db5a7d9a9). Figures are in mW.

============================================== ========= ========= =========
Unit                                             6f2997e   c981704    change
============================================== ========= ========= =========
front end and header registers                     0.423     0.386    -0.037
table SRAM wrappers (standard cells)               0.141     0.081    -0.060
decision ports                                     0.329     0.267    -0.062
depth and hint input registers                     1.045     1.017    -0.028
merge logic                                        1.608     1.182    -0.426
port state registers                               0.471     0.347    -0.124
retire line and new slots                          1.110     0.456    -0.654
broadcast repeaters, port state                    3.606     2.784    -0.822
broadcast repeaters, new and retire slots          1.410     1.130    -0.280
core registers                                     0.190     0.086    -0.104
counters                                           0.290     0.257    -0.033
AHB-Lite slave                                     0.036     0.045    +0.009
MBIST                                              0.056     0.027    -0.029
TAP                                                0.015     0.009    -0.006
reset tree and tile straps                         0.006     0.004    -0.002
scan chains and enable                             0.134     0.047    -0.087
core clock trunk                                   4.057     2.903    -1.154
tiles: pin registers                               0.039     0.038    -0.001
tiles: weights                                     0.221     0.210    -0.011
tiles: load copy                                   5.889     5.771    -0.118
tiles: in-flight counts                            4.764     4.231    -0.533
tiles: lane 0 T1                                   0.089     0.086    -0.003
tiles: lane 0 T2                                   0.974     0.812    -0.162
tiles: lane 0 T3                                   0.469     0.402    -0.067
tiles: lane 0 T4                                   0.299     0.266    -0.033
tiles: lane 1 T1                                   0.080     0.079    -0.001
tiles: lane 1 T2                                   0.932     0.797    -0.135
tiles: lane 1 T3                                   0.413     0.374    -0.039
tiles: lane 1 T4                                   0.309     0.284    -0.025
tiles: both lanes T2, shared logic                 0.430     0.407    -0.023
tiles: both lanes T3, shared logic                 0.002     0.001    -0.001
tiles: scan chains and enable                      0.261     0.149    -0.112
tiles: clock tree, ungated                         3.967     2.606    -1.361
unassigned                                         0.000     1.053    +1.053
sum of the rows                                   34.065    28.595    -5.470
============================================== ========= ========= =========

H fell by 5.5 mW, from 30.5% to 28.0% of full load, while full load fell from
111.63 to 102.16 mW. Three changes of the layout account for most of it.

The clock trees of smaller buffers and 25 um clusters (75bc2b8) took the trees
ahead of the gates from 7.99 to 5.49 mW: the top's trunk from 4.06 to 2.90
mW and the tiles' ungated trees from 3.97 to 2.61 mW. The tile's tree now
holds 50 cells ahead of its gates, against 63.

Leakage recovery after routing moved cells with slack to higher threshold
voltages. The leakage part of H fell from 6.77 to 4.31 mW, 3.25 mW of it
SLVT. It shows in the port-state repeaters (leakage 0.63 to 0.04 mW), the
tiles' in-flight counts (2.65 to 2.06 mW) and the lanes' T2 stages.

The top's gates on its retire line and update bits (kept from e5dfac7) stop
the clock of those banks while no bit is set. They act mostly at idle. The
merge, port state, retire line and unassigned rows, which hold these banks
between them, fall together from 3.19 to 3.04 mW of H. The merge logic
alone lost 0.43 mW, part of it to the unassigned row. The port-state
repeaters lost 0.82 mW, 0.59 mW of it leakage. The tiles' load copies,
which take every report, are almost unchanged (5.89 to 5.77 mW).

5 Lowest H of the present architecture
======================================

This section is an estimate from the unit rows and the split by group of
section 3. It assumes that the rows keep their size while others are cut.

Partial load meets 40% only with h at most 20%, where h is H over full load.
Power taken off H comes off full load too, so with H = 28.60 mW and full
load 102.16 mW a cut x must satisfy (H - x) / (F - x) <= 0.2, which gives
x >= 10.2 mW.

The parts of H listed below follow from the architecture. The clock trunks
must reach the ungated registers of the one-cycle loop every cycle, and the
partial workload keeps the depth and hint reports at the full rate, so the
whole report path (inputs, merge, port state, the 640 port-state wires of
the broadcast and the eight load copies) toggles as at full load.

============================================== =========
Part of H                                             mW
============================================== =========
core clock trunk and tiles' ungated trees          5.51
depth and hint input registers                     1.02
merge logic                                        1.18
port state registers                               0.35
broadcast repeaters, port state                    2.78
tiles: load copy                                   5.77
leakage of every other row                         3.58
sum                                               20.19
============================================== =========

The remaining 8.4 mW could be cut in part by gating within the present
architecture: the in-flight counts without their leakage (2.17 mW, gates
and branches 1.31 mW of it), the lanes' stages without leakage (about 2.4
mW, mostly the T2 gather, which follows the port state), the retire line,
new slots and their repeaters (1.5 mW) and the unassigned banks (1.0 mW).
Even with all of it removed, h would be 20.19 / 93.75 = 21.5% and partial
load 41.1%. Gating trials so far moved about 1 mW each, so a realistic
floor is H of 22 to 24 mW, 23% to 25% of the reduced full load, and partial
load of about 42% to 43%.

Going lower needs a change of the architecture that cuts the report path
of 11.1 mW. With about 5 mW of gating it has to lose about half of it, and
even with all of the gating above it has to lose 1.8 mW.
Either the broadcast carries fewer toggles a report (for example the
changed ports only, with their index, or depths coarsened so that small
changes send nothing), or reports arrive at a rate that follows the
headers. Both change the interface specification.

6 Not measured and assigned by rule
===================================

The SRAM macros are left out, as in the check. Their power (53.7 mW in
every workload) comes from a model with typical power alone, and the wires
of their read data are charged to the macros, so those wires are in no
row. The clock ports' own nets have no driving cell and are in no row
either, in the check as here. Cells that the netlist does not hold (taps,
fill and decap cells) are not measured.

The unit of a cell without a hierarchical name is given by rule. The rules
placed 67% of the block's full-load power outside rule 1 (68.4 of 102.2
mW), and 5.4 mW of it through a largest share or a tie, where another rule
could give another unit. The first wire of the broadcast, from each source
register to its first repeater, stays with the register (0.89 mW full,
0.42 mW of H). A buffer that feeds both a tile and logic of the top counts
as a broadcast repeater. The tiles' input and output wires are charged to
the top's drivers in the block run and to no cell in a tile's own run
(lane T4 1.65 against 1.55 mW full for lane 0).

H rests on a straight line through two runs of one seed over one window of
1,500 cycles at SS. Leakage depends on the state of each cell and rises as
activity falls (3.95 mW full, 4.81 mW idle), so its H is above its
full-load figure. No other corner or seed was run.
