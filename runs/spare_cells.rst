===========
Spare cells
===========

Release 1.1 adds tied-off spare cells to both levels (specification,
section 14), so that a later change of their logic can be made on the
metal and via layers alone. The RTL, ports, pins, outlines and targets are
those of release 1.0.1. This record gives the placement, two findings of the
timer and the equivalence check on the spare clock gate, a clock skew at the
top, and the margins before and after.

1 Placement
===========

``flow/spares.tcl`` runs after the power grid, before global placement. It
finds the core, the rows and, at the top, the logic strip and the SRAM pairs
by query, and puts each cluster on the free stretch of row nearest its site.
Each cluster takes 4.86 um of one row. The spare clock gate and its tie are
left to the placer. The clusters of the release run (commit 33bb3d7) are
listed below.

=========  ========  =====  ====================================================  =================
Level      Clusters  Cells  Sites                                                 Off site, at most
=========  ========  =====  ====================================================  =================
aru_tile   25        351    5 x 5 over the 70.15 x 70.20 um core, 14.0 um pitch   1.8 um
aru_top    30        421    two rows of 11 along the strip from 134.4 to 197.7    1.5 um
                            um, 29.6 um pitch, and one in each of 8 SRAM gaps
=========  ========  =====  ====================================================  =================

The cell counts include the spare clock gate and its tie. The placed tile
had 15 congested gcells against 21 without spares, its loop slack rose from
+54.6 to +58.5 ps, and its utilization went from 70.6% to 71.5% at the
final stage.

2 Timer and equivalence on the spare clock gate
===============================================

The first sign-off of the tile with spares, on the layout of commit bd74681
built before its constraints cased the gate's enable, failed two checks::

  ERROR equiv        4 of 5 items passed, 161 s
          error registers: 25 of 2192 registers' next states are undecided: spare_0_flop0, ...
  FAIL  constrained  17 of 19 items passed, 1569 s
          fail endpoints/func: 25 endpoints are unconstrained: g_lane[0].u_lane.t2_cost[18]$_DFF_P_/SI, ...
          fail endpoints/shift: 25 endpoints are unconstrained: ...

The timer takes the spare clock gate's output as constant 0 once its
enable is tied low, whatever its test enable. In the shift mode, with
``scan_en`` at 1, it showed the gate's output at 0 and the spare flops
unclocked, so the scan inputs that follow them had no launch clock in
either mode. The constraints of both levels and modes therefore set the
gate's enable to 1 by case analysis. The spare flops are then timed as
clocked in every mode. In function the gate is in fact shut, so this adds
paths and removes none. With it, the tile's constrained, clocks, exceptions
and sdc checks passed on the same layout.

In the equivalence check the spare flops have no partner in the
synthesized netlist, and with the gate shut they hold an unknown start,
which the check cannot decide. The check's ``[[inserted]]`` entry now holds
the gate's enable at 1 as well as ``scan_en`` at 0. The spare flops then
load their tied-low data and are proved constant, and the check passes
with the note ``compared only with scan_en = 0, spare_clock_icg0/ENA = 1``.
The spare flops feed scan inputs alone, which the spare report checks, and
the project's own equivalence proof (``make equivalence-tile``,
``equivalence-top``) compares the layout netlist with the RTL with the gate
shut as built, with registers free. Both passed.

3 Top clock skew
================

The first sign-off of the top with spares failed one clock item::

  FAIL  clocks       21 of 22 items passed, 2743 s
          fail port_skew/func/SS/core_clk: 0.050005 ns (at most 0.041665),
          u_control.u_core.table_ce_q[12]$_SDFF_PP0_/CLK at 0.4024, mean 0.3524; 17 of 7413 port registers over

The top's clock tree hook hangs each SRAM's clock buffer on the input net of
the nearest leaf buffer of the register tree. No leaf stood within 40 um of
the pair of lanes 14 and 15, so their buffers took a leaf 85 um away, whose
driver, a BUFx3 sized by the tree builder for that leaf alone, then drove
23 fF. Its leaf's four ``table_ce_q`` registers came 50 ps behind the mean.
Commit 6ea0dce sizes every driver of such a net up to the SRAM clock cell
(seven drivers). On the flow's own extraction every port register then lay
within 30.7 ps of the mean.

4 Margins
=========

The margins of both levels at sign-off before and after the spares are
listed below. Setup is taken at SS and hold at FF, in the functional mode.

=========  =========================  ==============  =============  =================
Level      Figure                     Release 1.0.1   Release 1.1    Change
=========  =========================  ==============  =============  =================
aru_tile   setup                      +22.3 ps        +18.3 ps       -4.0 ps
aru_tile   hold                       +9.6 ps         +9.5 ps        -0.1 ps
aru_top    setup                      +35.9 ps        +28.3 ps       -7.6 ps        
aru_top    hold                       +5.1 ps         +7.6 ps        +2.5 ps        
=========  =========================  ==============  =============  =================

The tile's worst setup path is that of release 1.0.1, from the broadcast
pin ``bcast[599]`` to the enable of a clock gate of the load copy
(``u_load_copy.g_group[14].u_gate.u_icg/ENA``). Its worst hold path runs
from ``g_lane[1].u_lane.t2_port[5]`` to the load copy's depth register of
group 15.

The top's setup margin fell by 7.6 ps, more than the 5 ps allowed without
a fix. Its worst path runs from the MBIST write data register
(``u_control.u_mbist.data_q``) to the data input ``wd_in[25]`` of the SRAM
of lane 9, on the same family of paths as in release 1.0.1, where the MBIST
active flag to an SRAM gave +35.9 ps. One MBIST register drives the 64 data
pins of all 16 SRAMs across the die, through repeaters and the hold buffers
in front of the SRAM pins, which face the gap of each pair. The sign-off of
the layout before the fix of section 3 read +30.4 ps, on the MBIST active
flag to the SRAM of lane 8. The likely causes are the spare cluster that
now stands in each pair's gap, in the rows where those buffers go, and the
SRAM clock taps of section 3, whose larger drivers clock the SRAMs a few
picoseconds earlier. Neither was measured apart, and the cause was not
fixed before the release: the miss stands open. Moving the gap cluster away
from the pin rows, or the MBIST copies beside each pair (tried and taken
out in release 1.0, runs/aru_top/mbist_copies.rst), would be the next
trials. The hold margin of the top rose from +5.1 to +7.6 ps, on a scan
path from the merge's new slot to a front end. Flat timing across both
levels (``flat_timing``) met setup by 3.1 ps at SS in the functional mode,
on ``scan_en`` to the AHB slave's registers, which the release 1.0.1 run
met by 22.4 ps, and hold by 7.6 ps at FF (release 1.0.1: 5.1 ps).

5 Spare report
==============

``make spare-report`` on the release run's databases gave::

  PASS spare_report_tile_counts: 25 clusters (plan 25), 350 cells (plan 350)
  PASS spare_report_tile_gates: 575 of 575 gate inputs tied low, 275 gate outputs open, tie nets reach their own spares alone
  PASS spare_report_tile_distance: largest distance core 12.10 um over 2167 registers (limit 15.0 um on core)
  PASS spare_report_top_counts: 30 clusters (plan 30), 420 cells (plan 420)
  PASS spare_report_top_gates: 690 of 690 gate inputs tied low, 330 gate outputs open, tie nets reach their own spares alone
  PASS spare_report_top_distance: largest distance strip 27.73 um over 4804 registers; gap 20.93 um over 360 registers; other 69.93 um over 2500 registers (limit 30.0 um on strip and gap)

The report's bad case, a copy of the tile in which the output of
``spare_12_nand0`` drives a functional input, fails as it must::

  FAIL spare_report_tile_gates: 1 fault: spare_12_nand0 output Y drives remap3147/A on spare_12_nand0_miswired

2,500 registers of the top lie outside the strip and the SRAM gaps, in the
SRAM bands beside the pairs and in the channels between the bands and the
tiles, up to 69.9 um from a cluster. The plan sets no limit there, and a
change that needs a gate there would take a long wire.

For the metal-only change of release 1.2 the report also reads the list of
the spares that the change took (``SPARE_TILE_TAKEN``). It checks each taken
gate for its site, its cell, live inputs and a loaded output, holds the
other spares to the rules above, and counts the distances and the spares
left in each cluster over the free spares alone. ``make
spare-report-taken-bad`` leaves the first name off the list, and must fail
the gates rule on that spare, with every fault of the report naming it. Both
were tried on a test copy of this release's tile, in which ``nor0``,
``nor1`` and ``inv0`` of cluster 24 take the vc register outputs of lane 0,
the same three of cluster 19 those of lane 1, and each output takes a
functional input from its driver. The changed nets of the copy are not
routed. The report passed with the full list, and failed with a name left
off and with a name that matches no spare::

  PASS spare_report_tile_taken: 6 taken gates at their sites with their masters, inputs on live nets, outputs loaded
  FAIL spare_report_tile_gates: 3 faults: spare_24_nor0 input A on _00057_, not spare_24_low; ...
  FAIL spare_report_tile_taken: 1 fault: spare_24_nor7 matches no spare

The changed tile of release 1.2 itself was not checked in this record.

6 Power
=======

The spares' share of the standard-cell power at SS comes from ``make
power-breakdown``, run on the release build of 33bb3d7 after ``make
check-power``, in which the spare cells form a unit of their own at each
level. The spare clock gate's branch belongs to that unit too. The figures
are listed below, in mW.

================  =====  =========  =========  =========  ======================
Scope             Cells  Full load  Partial    Idle       Share of full, partial
                                                          and idle power
================  =====  =========  =========  =========  ======================
tile 0            367    0.001      0.001      0.001      0.01%, 0.03%, 0.09%
eight tiles       2,936  0.008      0.008      0.008      0.01%, 0.03%, 0.09%
top               460    0.003      0.003      0.003
whole block       3,396  0.011      0.011      0.011      0.01%, 0.02%, 0.08%
================  =====  =========  =========  =========  ======================

The cells count the spare clock gates' trees (15 repeaters in the tile, 38
at the top). The power is mostly leakage. The top's spare clock gate,
whose clock input toggles while its output stands still, takes about 1 uW. The block's standard-cell power
is 102.68 mW at full load, 47.38 mW at partial load and 13.95 mW idle, and
the ratios are 46.1% and 13.6% (release 1.0.1: 46.0% and 13.3%). The
partial-load ratio still misses its 40%, as listed in the pending list.

7 Not done
==========

The spare gates are the kit's xp33 and xp5 sizes, which the layout bars
from its own repair for their weak drive. A change that takes one for a
long net must buffer it with the cluster's BUFx4. The spare flops are fixed
in place but not dont_touch, so a repair step could in principle size one
where it cannot grow; none was sized in this run. The first change planned
for the spares (design review, section 6) is not part of this release.
